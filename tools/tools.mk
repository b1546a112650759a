# Synthesis, constraint check and equivalence rules, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
STA ?= sta
PYTHON ?= python3

# Lane count for synthesis, empty for the RTL default
LANES ?=

SYNTH_DIR := build/synth
PLACED_NETLIST := build/layout/place_detail.v
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES := $(filter %.sv %.svh %.v,$(shell cat rtl/files.f 2>/dev/null))

# Sources count by content, not by date: each counts through a checksum in
# the build folder that is rewritten only when the source changes, so a new
# checkout over a kept build folder redoes only the stages whose inputs
# differ.
SUMS_DIR := build/sums
content = $(patsubst %,$(SUMS_DIR)/%.md5,$(1))

$(SUMS_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

.PHONY: synth synth-lanes sdc-check eq-synth eq-place

# Synthesis
synth: $(SYNTH_DIR)/fec.v

$(SYNTH_DIR)/fec.v: $(call content,tools/synth.tcl scripts/cell_counts.py rtl/files.f $(RTL_FILES) constraints/fec_func.sdc)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl out=$(SYNTH_DIR) $(if $(LANES),lanes=$(LANES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[(SEQ-011|FLOW-04[0-6])\])' $(SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/cell_counts.py $@ | tee $(SYNTH_DIR)/counts.txt

# Cell counts at the ends of the lane range
synth-lanes: $(SYNTH_DIR)/lanes12/fec.v $(SYNTH_DIR)/lanes18/fec.v

$(SYNTH_DIR)/lanes%/fec.v: tools/synth.tcl scripts/cell_counts.py rtl/files.f $(RTL_FILES) constraints/fec_func.sdc
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl out=$(@D) lanes=$* > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py $@ | tee $(@D)/counts.txt

# Constraints of both modes on the synthesized netlist, ideal clocks
sdc-check: $(SYNTH_DIR)/sdc_func.txt $(SYNTH_DIR)/sdc_shift.txt

$(SYNTH_DIR)/sdc_%.txt: $(SYNTH_DIR)/fec.v constraints/fec_%.sdc scripts/sdc_check.tcl
	NETLIST=$(SYNTH_DIR)/fec.v LIBRARIES=$(SYNTH_DIR)/libraries.txt MODE=$* \
	  $(STA) -no_splash -threads 8 -exit scripts/sdc_check.tcl > $@.log 2>&1 \
	  || { grep -v 'Warning 1212' $@.log | head -n 60; exit 1; }
	grep -q '^sdc_check: mode $* clean' $@.log || { grep -v 'Warning 1212' $@.log | head -n 60; exit 1; }
	mv $@.log $@
	grep -E -A3 '^check_setup|^(worst slack|tns)' $@

# Equivalence of the synthesized and the placed netlist with the RTL
eq-synth: $(SYNTH_DIR)/fec.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) sh tools/eqcheck/prove.sh synth $(SYNTH_DIR)/fec.v $(SYNTH_DIR)

# The placed netlist holds scan flops of every flavour and tap cells, which
# have no function.
eq-place: $(PLACED_NETLIST) $(SYNTH_DIR)/fec.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	  EXTRA_LIBRARIES="$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib" \
	  IGNORED_CELLS="TAPCELL_ASAP7_75t_L" \
	  sh tools/eqcheck/prove.sh place $(PLACED_NETLIST) $(SYNTH_DIR)
