# ECO 1 on the released layout, included by the top Makefile: the patched
# RTL copy, its synthesis, the patch data for the ECO stage, the stage itself
# (flow/eco1.tcl in laypnr on build/layout/final.odb), GDS, picture, views and
# the equivalence of the ECO's netlist with the patched RTL.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_VIEWS := $(ECO_DIR)/views
ECO_PATCHES := eco/dose_stage_gates.patch eco/gate_checks.patch
ECO_UNIT_GATE := u_dose.u_clock_gate.u_cell
ECO_GATE_MASTER := ICGx4_ASAP7_75t_SL
ECO_SIGNOFF_OUT := build/signoff/fec_eco1

# Patched copy of the RTL and the testbench
$(ECO_SRC)/patched: $(call content,$(ECO_PATCHES) rtl/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) tb/files.f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $(ECO_DIR)/files.f
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
$(ECO_DIR)/synth/fec.v: $(ECO_SRC)/patched $(call content,tools/synth.tcl constraints/fec_func.sdc)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl out=$(@D) files=$(ECO_DIR)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py $@ | tee $(@D)/counts.txt

# New gates, their enable cones and the sinks that they take
$(ECO_DIR)/cones.tcl: $(call content,scripts/eco_cones.py eco/register_names.txt) $(ECO_DIR)/synth/fec.v $(LAYOUT_DIR)/final.v
	$(PYTHON) scripts/eco_cones.py $(ECO_DIR)/synth/fec.v $(LAYOUT_DIR)/final.v $@ \
	  --unit-gate $(ECO_UNIT_GATE) --gate-master $(ECO_GATE_MASTER) --names eco/register_names.txt

# The ECO stage on the released routed database
$(ECO_LAYOUT)/final.odb: $(call content,flow/eco1.tcl $(LAYOUT_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS)) \
    $(ECO_DIR)/cones.tcl $(LAYOUT_DIR)/final.odb
	@mkdir -p $(ECO_LOGS)
	laypnr -exit flow/eco1.tcl > $(ECO_LOGS)/eco1.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco1.log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(ECO_LOGS)/eco1.log
	grep -A4 '^after the ECO' $(ECO_LOGS)/eco1.log

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.gds: $(call content,flow/gds.py) $(ECO_LAYOUT)/final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd gds_file=$@ \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/gds.log; exit 1; }

$(ECO_LAYOUT)/final.png: $(call content,flow/picture.tcl) $(ECO_LAYOUT)/final.def
	LAYOUT=$(ECO_LAYOUT) STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(ECO_LOGS)/final_picture.log 2>&1 || { tail -n 30 $(ECO_LOGS)/final_picture.log; exit 1; }

# Hand-off views of the ECO's layout, each set in a session of its own
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,fec.v fec.lef fec_tech.lef fec_SS.spef fec_FF.spef \
  fec_func.sdc fec_shift.sdc fec_SS.lib fec_FF.lib)

define eco_views_run
	@mkdir -p $(ECO_VIEWS)/logs
	LAYOUT=$(ECO_LAYOUT) VIEWS=$(ECO_VIEWS) $(2) laypnr -exit $(VIEWS_SCRIPT) > $(ECO_VIEWS)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_VIEWS)/logs/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(ECO_VIEWS)/logs/$(1).log
endef

$(ECO_VIEWS)/fec.v $(ECO_VIEWS)/fec.lef $(ECO_VIEWS)/fec_tech.lef $(ECO_VIEWS)/fec_SS.spef $(ECO_VIEWS)/fec_FF.spef &: \
    $(VIEWS_SCRIPT) $(LAYOUT_SETTINGS) $(ECO_LAYOUT)/final.odb
	$(call eco_views_run,layout,)

$(ECO_VIEWS)/fec_%.sdc: $(VIEWS_SCRIPT) $(LAYOUT_SETTINGS) constraints/fec_%.sdc $(ECO_VIEWS)/fec_SS.spef
	$(call eco_views_run,$*,MODE=$*)

$(ECO_VIEWS)/fec_%.lib: $(VIEWS_SCRIPT) $(LAYOUT_SETTINGS) constraints/fec_func.sdc $(ECO_VIEWS)/fec_%.spef
	$(call eco_views_run,$*,CORNER=$*)

$(ECO_VIEWS)/logs/check.log: scripts/check_views.tcl $(ECO_VIEW_FILES) $(ECO_LAYOUT)/final.def
	VIEWS=$(ECO_VIEWS) DEF=$(ECO_LAYOUT)/final.def $(OPENROAD) -no_init -exit scripts/check_views.tcl > $@.part 2>&1 \
	  || { grep -E "^(pass|FAIL)|check_views|Error" $@.part; exit 1; }
	mv $@.part $@
	grep -E "^(pass|FAIL)|check_views" $@
	cmp $(VIEWS_DIR)/fec.lef $(ECO_VIEWS)/fec.lef
	cmp $(VIEWS_DIR)/fec_tech.lef $(ECO_VIEWS)/fec_tech.lef

# The ECO's netlist against the patched RTL. It holds fill, decap and tap
# cells, which have no function, and scan flops of every flavour.
eq-eco: $(ECO_LAYOUT)/final.v $(ECO_DIR)/synth/fec.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	  EXTRA_LIBRARIES="$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L $(foreach flavour,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(flavour)))" \
	  RENAMES=eco/register_names.txt \
	  sh tools/eqcheck/prove.sh eco1 $(ECO_LAYOUT)/final.v $(ECO_DIR)/synth

.PHONY: eco-src eco-synth eco-final eco-views eq-eco eco-function
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_DIR)/synth/fec.v
eco-final: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.png
eco-views: $(ECO_VIEW_FILES) $(ECO_VIEWS)/logs/check.log
