# The 16-lane derivative fec16, included by the top Makefile: the patched RTL
# copy, its synthesis, the block's layout stages run by laypnr as the level
# fec16 (LEVEL=fec16 reads flow/levels/fec16.tcl after flow/settings.tcl),
# GDS, pictures, views, and the equivalence of its netlists with the patched
# RTL.

F16 := build/fec16
F16_SRC := $(F16)/src
F16_PATCHES := $(ECO_PATCHES) fec16/lanes16.patch fec16/bench_lanes16.patch
F16_SYNTH := $(F16)/synth
F16_NETLIST := $(F16_SYNTH)/fec16.v
F16_LAYOUT := $(F16)/layout
F16_LOGS := $(F16_LAYOUT)/logs
F16_SETTINGS := $(LAYOUT_SETTINGS) flow/levels/fec16.tcl
F16_VIEWS := $(F16)/views
F16_SIGNOFF_OUT := build/signoff/fec16

# Patched copy of the RTL and the testbench: ECO 1's patches, then the
# derivative's own
$(F16_SRC)/patched: $(call content,$(F16_PATCHES) rtl/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) tb/files.f)
	rm -rf $(F16_SRC)
	mkdir -p $(F16_SRC)
	cp -r rtl tb $(F16_SRC)/
	for patch in $(F16_PATCHES); do patch -p1 -s -d $(F16_SRC) < $$patch || exit 1; done
	sed 's#^rtl/#$(F16_SRC)/rtl/#' rtl/files.f > $(F16)/files.f
	sed 's#^tb/#$(F16_SRC)/tb/#' tb/files.f > $(F16)/bench.f
	touch $@

# Synthesis of the patched RTL, with the block's script and settings
$(F16_NETLIST): $(F16_SRC)/patched $(call content,tools/synth.tcl scripts/cell_counts.py constraints/fec_func.sdc)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl out=$(@D) files=$(F16)/files.f top=fec16 > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[(SEQ-011|FLOW-04[0-6])\])' $(@D)/synth.log || true
	$(PYTHON) scripts/cell_counts.py $@ | tee $(@D)/counts.txt

# Layout stages: the block's scripts, each on the previous stage's database,
# and the spare cells between the power grid and the scan swap
define f16_stage
	@mkdir -p $(F16_LOGS)
	LEVEL=fec16 laypnr -exit flow/$(1).tcl > $(F16_LOGS)/$(1).log 2>&1 || { tail -n 30 $(F16_LOGS)/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(F16_LOGS)/$(1).log
endef

# f16_rule SCRIPT,DATABASE,PREVIOUS
define f16_rule
$(F16_LAYOUT)/$(2).odb: $$(call content,flow/$(1).tcl $(F16_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS)) $(3)
	$$(call f16_stage,$(1))
endef

$(eval $(call f16_rule,floorplan,floorplan,$(call content,$(F16_NETLIST))))
$(eval $(call f16_rule,macros,macros,$(F16_LAYOUT)/floorplan.odb))
$(eval $(call f16_rule,pins,pins,$(F16_LAYOUT)/macros.odb))
$(eval $(call f16_rule,pdn,pdn,$(F16_LAYOUT)/pins.odb))
$(eval $(call f16_rule,spares,spares,$(F16_LAYOUT)/pdn.odb))
$(eval $(call f16_rule,scan_swap,scan_swap,$(F16_LAYOUT)/spares.odb))
$(eval $(call f16_rule,place_global,place_global,$(F16_LAYOUT)/scan_swap.odb))
$(eval $(call f16_rule,scan_stitch,scan_stitch,$(F16_LAYOUT)/place_global.odb))
$(eval $(call f16_rule,place_detail,place_detail,$(F16_LAYOUT)/scan_stitch.odb))
$(eval $(call f16_rule,cts,cts,$(F16_LAYOUT)/place_detail.odb))
$(eval $(call f16_rule,scan_restitch,scan_restitch,$(F16_LAYOUT)/cts.odb))
$(eval $(call f16_rule,repair_post_cts,repair_post_cts,$(F16_LAYOUT)/scan_restitch.odb))
$(eval $(call f16_rule,route_global,route_global,$(F16_LAYOUT)/repair_post_cts.odb))
$(eval $(call f16_rule,route_detail,route_detail,$(F16_LAYOUT)/route_global.odb))
$(eval $(call f16_rule,eco,eco,$(F16_LAYOUT)/route_detail.odb))
$(eval $(call f16_rule,finish,final,$(F16_LAYOUT)/eco.odb))

$(F16_LAYOUT)/%.def: $(F16_LAYOUT)/%.odb ;
$(F16_LAYOUT)/place_global.v: $(F16_LAYOUT)/place_global.odb ;
$(F16_LAYOUT)/place_detail.v: $(F16_LAYOUT)/place_detail.odb ;
$(F16_LAYOUT)/final.v: $(F16_LAYOUT)/final.odb ;

$(F16_LAYOUT)/final.gds: $(call content,flow/gds.py) $(F16_LAYOUT)/final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(F16_LAYOUT)/final.def -rd gds_file=$@ -rd top_name=fec16 \
	  > $(F16_LOGS)/gds.log 2>&1 || { tail -n 30 $(F16_LOGS)/gds.log; exit 1; }

# Pictures of the placed and the routed derivative
$(F16_LAYOUT)/place.png: $(call content,flow/picture.tcl) $(F16_LAYOUT)/place_detail.def
	LEVEL=fec16 STAGE=place_detail IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(F16_LOGS)/place_picture.log 2>&1 || { tail -n 30 $(F16_LOGS)/place_picture.log; exit 1; }

$(F16_LAYOUT)/final.png: $(call content,flow/picture.tcl) $(F16_LAYOUT)/final.def
	LEVEL=fec16 STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(F16_LOGS)/final_picture.log 2>&1 || { tail -n 30 $(F16_LOGS)/final_picture.log; exit 1; }

# Supply feed points for the IR check, from the routed grid
signoff/fec16.sources.toml: $(call content,scripts/power_sources.tcl) $(F16_LAYOUT)/final.def
	LEVEL=fec16 $(OPENROAD) -exit scripts/power_sources.tcl > $(F16_LOGS)/power_sources.log 2>&1 \
	  || { tail -n 30 $(F16_LOGS)/power_sources.log; exit 1; }

# Hand-off views, each set in a session of its own
F16_VIEW_FILES := $(addprefix $(F16_VIEWS)/,fec16.v fec16.lef fec16_tech.lef fec16_SS.spef fec16_FF.spef \
  fec16_func.sdc fec16_shift.sdc fec16_SS.lib fec16_FF.lib)

define f16_views_run
	@mkdir -p $(F16_VIEWS)/logs
	LEVEL=fec16 $(2) laypnr -exit $(VIEWS_SCRIPT) > $(F16_VIEWS)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(F16_VIEWS)/logs/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(F16_VIEWS)/logs/$(1).log
endef

$(F16_VIEWS)/fec16.v $(F16_VIEWS)/fec16.lef $(F16_VIEWS)/fec16_tech.lef $(F16_VIEWS)/fec16_SS.spef $(F16_VIEWS)/fec16_FF.spef &: \
    $(VIEWS_SCRIPT) $(F16_SETTINGS) $(F16_LAYOUT)/final.odb
	$(call f16_views_run,layout,)

$(F16_VIEWS)/fec16_%.sdc: $(VIEWS_SCRIPT) $(F16_SETTINGS) constraints/fec_%.sdc $(F16_VIEWS)/fec16_SS.spef
	$(call f16_views_run,$*,MODE=$*)

$(F16_VIEWS)/fec16_%.lib: $(VIEWS_SCRIPT) $(F16_SETTINGS) constraints/fec_func.sdc $(F16_VIEWS)/fec16_%.spef
	$(call f16_views_run,$*,CORNER=$*)

$(F16_VIEWS)/logs/check.log: scripts/check_views.tcl $(F16_VIEW_FILES) $(F16_LAYOUT)/final.def
	LEVEL=fec16 $(OPENROAD) -no_init -exit scripts/check_views.tcl > $@.part 2>&1 \
	  || { grep -E "^(pass|FAIL)|check_views|Error" $@.part; exit 1; }
	mv $@.part $@
	grep -E "^(pass|FAIL)|check_views" $@

# Equivalence of the placed and the final netlist with the patched RTL. The
# placed one holds tap cells, the final one fill and decap cells too, and
# both hold scan flops of every flavour.
F16_EQ_LIBRARIES := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

f16-eq-place: $(F16_LAYOUT)/place_detail.v $(F16_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=fec16 EXTRA_LIBRARIES="$(F16_EQ_LIBRARIES)" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L" \
	  sh tools/eqcheck/prove.sh fec16_place $(F16_LAYOUT)/place_detail.v $(F16_SYNTH)

f16-eq-final: $(F16_LAYOUT)/final.v $(F16_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=fec16 EXTRA_LIBRARIES="$(F16_EQ_LIBRARIES)" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L $(foreach flavour,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(flavour)))" \
	  sh tools/eqcheck/prove.sh fec16_final $(F16_LAYOUT)/final.v $(F16_SYNTH)

.PHONY: f16-src f16-synth f16-place f16-final f16-views f16-eq-place f16-eq-final
f16-src: $(F16_SRC)/patched
f16-synth: $(F16_NETLIST)
f16-place: $(F16_LAYOUT)/place_detail.odb $(F16_LAYOUT)/place.png
f16-final: $(F16_LAYOUT)/final.gds $(F16_LAYOUT)/final.v $(F16_LAYOUT)/final.png signoff/fec16.sources.toml
f16-views: $(F16_VIEW_FILES) $(F16_VIEWS)/logs/check.log
