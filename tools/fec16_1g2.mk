# The derivative's 1.2 GHz speed grade fec16_1g2, included by the top
# Makefile: the patched RTL copy (the derivative's patches, then the grade's
# own in fec16_1g2/), its synthesis at 833 ps, the block's layout stages run
# by laypnr as the level fec16_1g2 (LEVEL=fec16_1g2 reads
# flow/levels/fec16_1g2.tcl, which reads fec16's settings), GDS, pictures,
# views, and the equivalence of its netlists with the patched RTL. The top
# keeps the derivative's name fec16.

G12 := build/fec16_1g2
G12_SRC := $(G12)/src
G12_OWN_PATCHES :=
G12_PATCHES := $(F16_PATCHES) $(G12_OWN_PATCHES)
G12_SDC := constraints/fec16_1g2_func.sdc
G12_SYNTH := $(G12)/synth
G12_NETLIST := $(G12_SYNTH)/fec16.v
G12_LAYOUT := $(G12)/layout
G12_LOGS := $(G12_LAYOUT)/logs
G12_SETTINGS := $(F16_SETTINGS) flow/levels/fec16_1g2.tcl
G12_VIEWS := $(G12)/views
G12_SIGNOFF_OUT := build/signoff/fec16_1g2

# Patched copy of the RTL and the testbench
$(G12_SRC)/patched: $(call content,$(G12_PATCHES) rtl/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) tb/files.f)
	rm -rf $(G12_SRC)
	mkdir -p $(G12_SRC)
	cp -r rtl tb $(G12_SRC)/
	for patch in $(G12_PATCHES); do patch -p1 -s -d $(G12_SRC) < $$patch || exit 1; done
	sed 's#^rtl/#$(G12_SRC)/rtl/#' rtl/files.f > $(G12)/files.f
	sed 's#^tb/#$(G12_SRC)/tb/#' tb/files.f > $(G12)/bench.f
	touch $@

# Synthesis of the patched RTL at the grade's period
$(G12_NETLIST): $(G12_SRC)/patched $(call content,tools/synth.tcl scripts/cell_counts.py $(G12_SDC))
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl out=$(@D) files=$(G12)/files.f top=fec16 sdc=$(G12_SDC) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[(SEQ-011|FLOW-04[0-6])\])' $(@D)/synth.log || true
	$(PYTHON) scripts/cell_counts.py $@ | tee $(@D)/counts.txt

# Layout stages: the block's scripts, each on the previous stage's database
define g12_stage
	@mkdir -p $(G12_LOGS)
	LEVEL=fec16_1g2 laypnr -exit flow/$(1).tcl > $(G12_LOGS)/$(1).log 2>&1 || { tail -n 30 $(G12_LOGS)/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(G12_LOGS)/$(1).log
endef

# g12_rule SCRIPT,DATABASE,PREVIOUS
define g12_rule
$(G12_LAYOUT)/$(2).odb: $$(call content,flow/$(1).tcl $(G12_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS) $(G12_SDC)) $(3)
	$$(call g12_stage,$(1))
endef

$(eval $(call g12_rule,floorplan,floorplan,$(call content,$(G12_NETLIST))))
$(eval $(call g12_rule,macros,macros,$(G12_LAYOUT)/floorplan.odb))
$(eval $(call g12_rule,pins,pins,$(G12_LAYOUT)/macros.odb $(F16_LAYOUT)/pins.odb))
$(eval $(call g12_rule,pdn,pdn,$(G12_LAYOUT)/pins.odb))
$(eval $(call g12_rule,spares,spares,$(G12_LAYOUT)/pdn.odb))
$(eval $(call g12_rule,scan_swap,scan_swap,$(G12_LAYOUT)/spares.odb))
$(eval $(call g12_rule,place_global,place_global,$(G12_LAYOUT)/scan_swap.odb))
$(eval $(call g12_rule,scan_stitch,scan_stitch,$(G12_LAYOUT)/place_global.odb))
$(eval $(call g12_rule,place_detail,place_detail,$(G12_LAYOUT)/scan_stitch.odb))
$(eval $(call g12_rule,cts,cts,$(G12_LAYOUT)/place_detail.odb))
$(eval $(call g12_rule,scan_restitch,scan_restitch,$(G12_LAYOUT)/cts.odb))
$(eval $(call g12_rule,repair_post_cts,repair_post_cts,$(G12_LAYOUT)/scan_restitch.odb))
$(eval $(call g12_rule,route_global,route_global,$(G12_LAYOUT)/repair_post_cts.odb))
$(eval $(call g12_rule,route_detail,route_detail,$(G12_LAYOUT)/route_global.odb))
$(eval $(call g12_rule,eco,eco,$(G12_LAYOUT)/route_detail.odb))
$(eval $(call g12_rule,finish,final,$(G12_LAYOUT)/eco.odb))

$(G12_LAYOUT)/%.def: $(G12_LAYOUT)/%.odb ;
$(G12_LAYOUT)/place_global.v: $(G12_LAYOUT)/place_global.odb ;
$(G12_LAYOUT)/place_detail.v: $(G12_LAYOUT)/place_detail.odb ;
$(G12_LAYOUT)/final.v: $(G12_LAYOUT)/final.odb ;

$(G12_LAYOUT)/final.gds: $(call content,flow/gds.py) $(G12_LAYOUT)/final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(G12_LAYOUT)/final.def -rd gds_file=$@ -rd top_name=fec16 \
	  > $(G12_LOGS)/gds.log 2>&1 || { tail -n 30 $(G12_LOGS)/gds.log; exit 1; }

# Pictures of the placed and the routed grade
$(G12_LAYOUT)/place.png: $(call content,flow/picture.tcl) $(G12_LAYOUT)/place_detail.def
	LEVEL=fec16_1g2 STAGE=place_detail IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(G12_LOGS)/place_picture.log 2>&1 || { tail -n 30 $(G12_LOGS)/place_picture.log; exit 1; }

$(G12_LAYOUT)/final.png: $(call content,flow/picture.tcl) $(G12_LAYOUT)/final.def
	LEVEL=fec16_1g2 STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(G12_LOGS)/final_picture.log 2>&1 || { tail -n 30 $(G12_LOGS)/final_picture.log; exit 1; }

# Supply feed points for the IR check, from the routed grid
signoff/fec16_1g2.sources.toml: $(call content,scripts/power_sources.tcl) $(G12_LAYOUT)/final.def
	LEVEL=fec16_1g2 $(OPENROAD) -exit scripts/power_sources.tcl > $(G12_LOGS)/power_sources.log 2>&1 \
	  || { tail -n 30 $(G12_LOGS)/power_sources.log; exit 1; }

# Hand-off views, each set in a session of its own. They carry the grade's
# name, and the GDS of the views has it as its top cell.
G12_VIEW_FILES := $(addprefix $(G12_VIEWS)/,fec16_1g2.v fec16_1g2.lef fec16_1g2_tech.lef fec16_1g2_SS.spef \
  fec16_1g2_FF.spef fec16_1g2_func.sdc fec16_1g2_shift.sdc fec16_1g2_SS.lib fec16_1g2_FF.lib fec16_1g2.gds)

define g12_views_run
	@mkdir -p $(G12_VIEWS)/logs
	LEVEL=fec16_1g2 $(2) laypnr -exit $(VIEWS_SCRIPT) > $(G12_VIEWS)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(G12_VIEWS)/logs/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(G12_VIEWS)/logs/$(1).log
endef

$(G12_VIEWS)/fec16_1g2.v $(G12_VIEWS)/fec16_1g2.lef $(G12_VIEWS)/fec16_1g2_tech.lef $(G12_VIEWS)/fec16_1g2_SS.spef \
    $(G12_VIEWS)/fec16_1g2_FF.spef &: $(VIEWS_SCRIPT) $(G12_SETTINGS) $(G12_LAYOUT)/final.odb
	$(call g12_views_run,layout,)

$(G12_VIEWS)/fec16_1g2_func.sdc: $(VIEWS_SCRIPT) $(G12_SETTINGS) $(G12_SDC) $(G12_VIEWS)/fec16_1g2_SS.spef
	$(call g12_views_run,func,MODE=func)

$(G12_VIEWS)/fec16_1g2_shift.sdc: $(VIEWS_SCRIPT) $(G12_SETTINGS) constraints/fec_shift.sdc $(G12_VIEWS)/fec16_1g2_SS.spef
	$(call g12_views_run,shift,MODE=shift)

$(G12_VIEWS)/fec16_1g2_%.lib: $(VIEWS_SCRIPT) $(G12_SETTINGS) $(G12_SDC) $(G12_VIEWS)/fec16_1g2_%.spef
	$(call g12_views_run,$*,CORNER=$*)

$(G12_VIEWS)/fec16_1g2.gds: $(call content,flow/gds.py) $(G12_LAYOUT)/final.def
	@mkdir -p $(G12_VIEWS)/logs
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(G12_LAYOUT)/final.def -rd gds_file=$@ -rd top_name=fec16 \
	  -rd cell_name=fec16_1g2 > $(G12_VIEWS)/logs/gds.log 2>&1 || { tail -n 30 $(G12_VIEWS)/logs/gds.log; exit 1; }

# Read back, and held to the derivative's LEF: the same outline and pins
$(G12_VIEWS)/logs/check.log: scripts/check_views.tcl scripts/compare_lef.py $(G12_VIEW_FILES) $(F16_VIEWS)/fec16.lef \
    $(G12_LAYOUT)/final.def
	LEVEL=fec16_1g2 $(OPENROAD) -no_init -exit scripts/check_views.tcl > $@.part 2>&1 \
	  || { grep -E "^(pass|FAIL)|check_views|Error" $@.part; exit 1; }
	$(PYTHON) scripts/compare_lef.py $(F16_VIEWS)/fec16.lef $(G12_VIEWS)/fec16_1g2.lef >> $@.part \
	  || { grep -E "^(pass|FAIL)|check_views|compare_lef|Error" $@.part; exit 1; }
	mv $@.part $@
	grep -E "^(pass|FAIL)|check_views|compare_lef" $@

# Equivalence of the placed and the final netlist with the patched RTL
g12-eq-place: $(G12_LAYOUT)/place_detail.v $(G12_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=fec16 EXTRA_LIBRARIES="$(F16_EQ_LIBRARIES)" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L" \
	  sh tools/eqcheck/prove.sh fec16_1g2_place $(G12_LAYOUT)/place_detail.v $(G12_SYNTH)

g12-eq-final: $(G12_LAYOUT)/final.v $(G12_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=fec16 EXTRA_LIBRARIES="$(F16_EQ_LIBRARIES)" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L $(foreach flavour,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(flavour)))" \
	  sh tools/eqcheck/prove.sh fec16_1g2_final $(G12_LAYOUT)/final.v $(G12_SYNTH)

.PHONY: g12-src g12-synth g12-place g12-final g12-views g12-eq-place g12-eq-final
g12-src: $(G12_SRC)/patched
g12-synth: $(G12_NETLIST)
g12-place: $(G12_LAYOUT)/place_detail.odb $(G12_LAYOUT)/place.png
g12-final: $(G12_LAYOUT)/final.gds $(G12_LAYOUT)/final.v $(G12_LAYOUT)/final.png signoff/fec16_1g2.sources.toml
g12-views: $(G12_VIEW_FILES) $(G12_VIEWS)/logs/check.log
