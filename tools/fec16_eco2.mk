# ECO 2 on the derivative's routed database, included by the top Makefile:
# the patched RTL copy, its synthesis, the metal-only stage (flow/eco2.tcl in
# laypnr on build/fec16/layout/final.odb), GDS, picture, views and the
# equivalence of the ECO's netlist with the patched RTL.

E2 := build/fec16_eco2
E2_SRC := $(E2)/src
E2_PATCHES := $(F16_PATCHES) eco/eco2/revision_code.patch eco/eco2/bench_revision.patch
E2_SYNTH := $(E2)/synth
E2_NETLIST := $(E2_SYNTH)/fec16.v
E2_LAYOUT := $(E2)/layout
E2_LOGS := $(E2_LAYOUT)/logs
E2_VIEWS := $(E2)/views
E2_SIGNOFF_OUT := build/signoff/fec16_eco2

# Patched copy: the derivative's patches, then ECO 2's
$(E2_SRC)/patched: $(call content,$(E2_PATCHES) rtl/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) tb/files.f)
	rm -rf $(E2_SRC)
	mkdir -p $(E2_SRC)
	cp -r rtl tb $(E2_SRC)/
	for patch in $(E2_PATCHES); do patch -p1 -s -d $(E2_SRC) < $$patch || exit 1; done
	sed 's#^rtl/#$(E2_SRC)/rtl/#' rtl/files.f > $(E2)/files.f
	sed 's#^tb/#$(E2_SRC)/tb/#' tb/files.f > $(E2)/bench.f
	touch $@

# Synthesis of the patched RTL, with the derivative's script and settings
$(E2_NETLIST): $(E2_SRC)/patched $(call content,tools/synth.tcl scripts/cell_counts.py constraints/fec_func.sdc)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl out=$(@D) files=$(E2)/files.f top=fec16 > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py $@ | tee $(@D)/counts.txt

# The metal-only stage on the routed derivative. E2_START=place_detail runs
# the same rewiring on the placed derivative without routing, for CI.
$(E2_LAYOUT)/final.odb: $(call content,flow/eco2.tcl $(F16_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS)) $(F16_LAYOUT)/final.odb
	@mkdir -p $(E2_LOGS)
	LEVEL=fec16 laypnr -exit flow/eco2.tcl > $(E2_LOGS)/eco2.log 2>&1 || { tail -n 30 $(E2_LOGS)/eco2.log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(E2_LOGS)/eco2.log
	grep -A6 '^after ECO 2' $(E2_LOGS)/eco2.log

$(E2_LAYOUT)/final.def $(E2_LAYOUT)/final.v: $(E2_LAYOUT)/final.odb ;

$(E2_LAYOUT)/place_eco2.def: $(E2_LAYOUT)/place_eco2.v ;

$(E2_LAYOUT)/place_eco2.v: $(call content,flow/eco2.tcl $(F16_SETTINGS)) $(F16_LAYOUT)/place_detail.odb
	@mkdir -p $(E2_LOGS)
	LEVEL=fec16 E2_START=place_detail laypnr -exit flow/eco2.tcl > $(E2_LOGS)/eco2_place.log 2>&1 \
	  || { tail -n 30 $(E2_LOGS)/eco2_place.log; exit 1; }
	grep -A6 '^after ECO 2' $(E2_LOGS)/eco2_place.log

$(E2_LAYOUT)/final.gds: $(call content,flow/gds.py) $(E2_LAYOUT)/final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(E2_LAYOUT)/final.def -rd gds_file=$@ -rd top_name=fec16 \
	  > $(E2_LOGS)/gds.log 2>&1 || { tail -n 30 $(E2_LOGS)/gds.log; exit 1; }

$(E2_LAYOUT)/final.png: $(call content,flow/picture.tcl) $(E2_LAYOUT)/final.def
	LEVEL=fec16 LAYOUT=$(E2_LAYOUT) STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(E2_LOGS)/final_picture.log 2>&1 || { tail -n 30 $(E2_LOGS)/final_picture.log; exit 1; }

# Hand-off views, each set in a session of its own; the LEF must equal the
# derivative's
E2_VIEW_FILES := $(addprefix $(E2_VIEWS)/,fec16.v fec16.lef fec16_tech.lef fec16_SS.spef fec16_FF.spef \
  fec16_func.sdc fec16_shift.sdc fec16_SS.lib fec16_FF.lib)

define e2_views_run
	@mkdir -p $(E2_VIEWS)/logs
	LEVEL=fec16 LAYOUT=$(E2_LAYOUT) VIEWS=$(E2_VIEWS) $(2) laypnr -exit $(VIEWS_SCRIPT) > $(E2_VIEWS)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(E2_VIEWS)/logs/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(E2_VIEWS)/logs/$(1).log
endef

$(E2_VIEWS)/fec16.v $(E2_VIEWS)/fec16.lef $(E2_VIEWS)/fec16_tech.lef $(E2_VIEWS)/fec16_SS.spef $(E2_VIEWS)/fec16_FF.spef &: \
    $(VIEWS_SCRIPT) $(F16_SETTINGS) $(E2_LAYOUT)/final.odb
	$(call e2_views_run,layout,)

$(E2_VIEWS)/fec16_%.sdc: $(VIEWS_SCRIPT) $(F16_SETTINGS) constraints/fec_%.sdc $(E2_VIEWS)/fec16_SS.spef
	$(call e2_views_run,$*,MODE=$*)

$(E2_VIEWS)/fec16_%.lib: $(VIEWS_SCRIPT) $(F16_SETTINGS) constraints/fec_func.sdc $(E2_VIEWS)/fec16_%.spef
	$(call e2_views_run,$*,CORNER=$*)

$(E2_VIEWS)/logs/check.log: scripts/check_views.tcl $(E2_VIEW_FILES) $(F16_VIEW_FILES) $(E2_LAYOUT)/final.def
	LEVEL=fec16 VIEWS=$(E2_VIEWS) DEF=$(E2_LAYOUT)/final.def $(OPENROAD) -no_init -exit scripts/check_views.tcl > $@.part 2>&1 \
	  || { grep -E "^(pass|FAIL)|check_views|Error" $@.part; exit 1; }
	mv $@.part $@
	grep -E "^(pass|FAIL)|check_views" $@
	cmp $(F16_VIEWS)/fec16.lef $(E2_VIEWS)/fec16.lef
	cmp $(F16_VIEWS)/fec16_tech.lef $(E2_VIEWS)/fec16_tech.lef

# Equivalence of the ECO's netlists with the patched RTL
e2-eq-final: $(E2_LAYOUT)/final.v $(E2_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=fec16 EXTRA_LIBRARIES="$(F16_EQ_LIBRARIES)" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L $(foreach flavour,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(flavour)))" \
	  sh tools/eqcheck/prove.sh fec16_eco2_final $(E2_LAYOUT)/final.v $(E2_SYNTH)

e2-eq-place: $(E2_LAYOUT)/place_eco2.v $(E2_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TOP=fec16 EXTRA_LIBRARIES="$(F16_EQ_LIBRARIES)" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L" \
	  sh tools/eqcheck/prove.sh fec16_eco2_place $(E2_LAYOUT)/place_eco2.v $(E2_SYNTH)

.PHONY: e2-src e2-synth e2-place e2-final e2-views e2-eq-final e2-eq-place
# The sign-off compares the final netlist with the patched RTL's synthesis,
# and its benches read the patched copy, so both come with the layout.
e2-src: $(E2_SRC)/patched
e2-synth: $(E2_NETLIST)
e2-place: $(E2_LAYOUT)/place_eco2.v
e2-final: $(E2_LAYOUT)/final.gds $(E2_LAYOUT)/final.v $(E2_LAYOUT)/final.png $(E2_NETLIST)
e2-views: $(E2_VIEW_FILES) $(E2_VIEWS)/logs/check.log
