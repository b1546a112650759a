# The compact derivative fec16_compact, included by the top Makefile: the
# derivative's synthesized netlist laid out by laypnr as the level
# fec16_compact (LEVEL=fec16_compact reads flow/levels/fec16_compact.tcl,
# which reads fec16's settings) in an outline 15% smaller, GDS, pictures,
# views, and the equivalence of its netlists with the patched RTL. The RTL,
# the constraints and the netlist are the derivative's, and so is the top,
# fec16.

CMP := build/fec16_compact
CMP_SYNTH := $(F16_SYNTH)
CMP_NETLIST := $(F16_NETLIST)
CMP_LAYOUT := $(CMP)/layout
CMP_LOGS := $(CMP_LAYOUT)/logs
CMP_SETTINGS := $(F16_SETTINGS) flow/levels/fec16_compact.tcl
CMP_VIEWS := $(CMP)/views
CMP_SIGNOFF_OUT := build/signoff/fec16_compact

# Layout stages: the block's scripts, each on the previous stage's database
define cmp_stage
	@mkdir -p $(CMP_LOGS)
	LEVEL=fec16_compact laypnr -exit flow/$(1).tcl > $(CMP_LOGS)/$(1).log 2>&1 || { tail -n 30 $(CMP_LOGS)/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(CMP_LOGS)/$(1).log
endef

# cmp_rule SCRIPT,DATABASE,PREVIOUS
define cmp_rule
$(CMP_LAYOUT)/$(2).odb: $$(call content,flow/$(1).tcl $(CMP_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS) constraints/fec_func.sdc) $(3)
	$$(call cmp_stage,$(1))
endef

$(eval $(call cmp_rule,floorplan,floorplan,$(call content,$(CMP_NETLIST))))
$(eval $(call cmp_rule,macros,macros,$(CMP_LAYOUT)/floorplan.odb))
$(eval $(call cmp_rule,pins,pins,$(CMP_LAYOUT)/macros.odb $(F16_LAYOUT)/pins.odb))
$(eval $(call cmp_rule,pdn,pdn,$(CMP_LAYOUT)/pins.odb))
$(eval $(call cmp_rule,spares,spares,$(CMP_LAYOUT)/pdn.odb))
$(eval $(call cmp_rule,scan_swap,scan_swap,$(CMP_LAYOUT)/spares.odb))
$(eval $(call cmp_rule,place_global,place_global,$(CMP_LAYOUT)/scan_swap.odb))
$(eval $(call cmp_rule,scan_stitch,scan_stitch,$(CMP_LAYOUT)/place_global.odb))
$(eval $(call cmp_rule,place_detail,place_detail,$(CMP_LAYOUT)/scan_stitch.odb))
$(eval $(call cmp_rule,cts,cts,$(CMP_LAYOUT)/place_detail.odb))
$(eval $(call cmp_rule,scan_restitch,scan_restitch,$(CMP_LAYOUT)/cts.odb))
$(eval $(call cmp_rule,repair_post_cts,repair_post_cts,$(CMP_LAYOUT)/scan_restitch.odb))
$(eval $(call cmp_rule,route_global,route_global,$(CMP_LAYOUT)/repair_post_cts.odb))
$(eval $(call cmp_rule,route_detail,route_detail,$(CMP_LAYOUT)/route_global.odb))
$(eval $(call cmp_rule,eco,eco,$(CMP_LAYOUT)/route_detail.odb))
$(eval $(call cmp_rule,finish,final,$(CMP_LAYOUT)/eco.odb))

$(CMP_LAYOUT)/%.def: $(CMP_LAYOUT)/%.odb ;
$(CMP_LAYOUT)/place_global.v: $(CMP_LAYOUT)/place_global.odb ;
$(CMP_LAYOUT)/place_detail.v: $(CMP_LAYOUT)/place_detail.odb ;
$(CMP_LAYOUT)/final.v: $(CMP_LAYOUT)/final.odb ;

$(CMP_LAYOUT)/final.gds: $(call content,flow/gds.py) $(CMP_LAYOUT)/final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(CMP_LAYOUT)/final.def -rd gds_file=$@ -rd top_name=fec16 \
	  > $(CMP_LOGS)/gds.log 2>&1 || { tail -n 30 $(CMP_LOGS)/gds.log; exit 1; }

# Pictures of the placed and the routed compact derivative
$(CMP_LAYOUT)/place.png: $(call content,flow/picture.tcl) $(CMP_LAYOUT)/place_detail.def
	LEVEL=fec16_compact STAGE=place_detail IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(CMP_LOGS)/place_picture.log 2>&1 || { tail -n 30 $(CMP_LOGS)/place_picture.log; exit 1; }

$(CMP_LAYOUT)/final.png: $(call content,flow/picture.tcl) $(CMP_LAYOUT)/final.def
	LEVEL=fec16_compact STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(CMP_LOGS)/final_picture.log 2>&1 || { tail -n 30 $(CMP_LOGS)/final_picture.log; exit 1; }

# Supply feed points for the IR check, from the routed grid
signoff/fec16_compact.sources.toml: $(call content,scripts/power_sources.tcl) $(CMP_LAYOUT)/final.def
	LEVEL=fec16_compact $(OPENROAD) -exit scripts/power_sources.tcl > $(CMP_LOGS)/power_sources.log 2>&1 \
	  || { tail -n 30 $(CMP_LOGS)/power_sources.log; exit 1; }

# Hand-off views, each set in a session of its own. They carry the compact derivative's
# name, and the GDS of the views has it as its top cell.
CMP_VIEW_FILES := $(addprefix $(CMP_VIEWS)/,fec16_compact.v fec16_compact.lef fec16_compact_tech.lef fec16_compact_SS.spef \
  fec16_compact_FF.spef fec16_compact_func.sdc fec16_compact_shift.sdc fec16_compact_SS.lib fec16_compact_FF.lib fec16_compact.gds)

define cmp_views_run
	@mkdir -p $(CMP_VIEWS)/logs
	LEVEL=fec16_compact $(2) laypnr -exit $(VIEWS_SCRIPT) > $(CMP_VIEWS)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(CMP_VIEWS)/logs/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(CMP_VIEWS)/logs/$(1).log
endef

$(CMP_VIEWS)/fec16_compact.v $(CMP_VIEWS)/fec16_compact.lef $(CMP_VIEWS)/fec16_compact_tech.lef $(CMP_VIEWS)/fec16_compact_SS.spef \
    $(CMP_VIEWS)/fec16_compact_FF.spef &: $(VIEWS_SCRIPT) $(CMP_SETTINGS) $(CMP_LAYOUT)/final.odb
	$(call cmp_views_run,layout,)

$(CMP_VIEWS)/fec16_compact_func.sdc: $(VIEWS_SCRIPT) $(CMP_SETTINGS) constraints/fec_func.sdc $(CMP_VIEWS)/fec16_compact_SS.spef
	$(call cmp_views_run,func,MODE=func)

$(CMP_VIEWS)/fec16_compact_shift.sdc: $(VIEWS_SCRIPT) $(CMP_SETTINGS) constraints/fec_shift.sdc $(CMP_VIEWS)/fec16_compact_SS.spef
	$(call cmp_views_run,shift,MODE=shift)

$(CMP_VIEWS)/fec16_compact_%.lib: $(VIEWS_SCRIPT) $(CMP_SETTINGS) constraints/fec_func.sdc $(CMP_VIEWS)/fec16_compact_%.spef
	$(call cmp_views_run,$*,CORNER=$*)

$(CMP_VIEWS)/fec16_compact.gds: $(call content,flow/gds.py) $(CMP_LAYOUT)/final.def
	@mkdir -p $(CMP_VIEWS)/logs
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(CMP_LAYOUT)/final.def -rd gds_file=$@ -rd top_name=fec16 \
	  -rd cell_name=fec16_compact > $(CMP_VIEWS)/logs/gds.log 2>&1 || { tail -n 30 $(CMP_VIEWS)/logs/gds.log; exit 1; }

# Read back: the views hold the compact outline, so they are not compared
# with the derivative's LEF; the floorplan check compares the pins' sides
# and order.
$(CMP_VIEWS)/logs/check.log: scripts/check_views.tcl $(CMP_VIEW_FILES) $(CMP_LAYOUT)/final.def
	LEVEL=fec16_compact $(OPENROAD) -no_init -exit scripts/check_views.tcl > $@.part 2>&1 \
	  || { grep -E "^(pass|FAIL)|check_views|Error" $@.part; exit 1; }
	mv $@.part $@
	grep -E "^(pass|FAIL)|check_views" $@

# Equivalence of the placed and the final netlist with the patched RTL
cmp-eq-place: $(CMP_LAYOUT)/place_detail.v $(CMP_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=fec16 EXTRA_LIBRARIES="$(F16_EQ_LIBRARIES)" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L" \
	  sh tools/eqcheck/prove.sh fec16_compact_place $(CMP_LAYOUT)/place_detail.v $(CMP_SYNTH)

cmp-eq-final: $(CMP_LAYOUT)/final.v $(CMP_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=fec16 EXTRA_LIBRARIES="$(F16_EQ_LIBRARIES)" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L $(foreach flavour,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(flavour)))" \
	  sh tools/eqcheck/prove.sh fec16_compact_final $(CMP_LAYOUT)/final.v $(CMP_SYNTH)

.PHONY: cmp-src cmp-synth cmp-place cmp-final cmp-views cmp-eq-place cmp-eq-final
cmp-src: $(F16_SRC)/patched
cmp-synth: $(CMP_NETLIST)
cmp-place: $(CMP_LAYOUT)/place_detail.odb $(CMP_LAYOUT)/place.png
cmp-final: $(CMP_LAYOUT)/final.gds $(CMP_LAYOUT)/final.v $(CMP_LAYOUT)/final.png signoff/fec16_compact.sources.toml
cmp-views: $(CMP_VIEW_FILES) $(CMP_VIEWS)/logs/check.log
