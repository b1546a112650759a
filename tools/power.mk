# Power at TT from the bench's activity, and the cell shares, included by the top Makefile

# Each run of the bench is simulated twice on the netlist: in full, which
# checks it and gives the cycles of the group starts, then up to the end of its
# window with activity counted from the window's start.

POPPY ?= poppy
OPENROAD ?= openroad
PYTHON ?= python3

# Netlist and parasitics
# Without a SPEF the wires are estimated from the DEF beside the netlist.
NETLIST ?= build/layout/place_detail.v
SPEF ?=
POWER_DEF ?= $(if $(SPEF),,$(wildcard $(NETLIST:.v=.def)))
POWER_THREADS ?= 4
# The netlist's top module, and the list of the bench's files
POWER_TOP ?= fec
POWER_BENCH_LIST ?= tb/files.f

# Flops start from a random state, as on silicon, so that no net stays unknown
# once it is used.
POWER_SEED ?= 1
POWER_PERIOD_PS ?= 941
POWER_PERIOD_NS := $(shell printf '0.%03d' $(POWER_PERIOD_PS))
POWER_SDC ?= constraints/fec_func.sdc
POWER_RUNS := workload partial idle

POWER_DIR := build/power
POWER_OUT := $(POWER_DIR)/$(basename $(notdir $(NETLIST)))

.PHONY: power cell-shares FORCE

power: $(POWER_OUT)/power.txt

cell-shares:
	$(PYTHON) scripts/cell_shares.py $(NETLIST)

# Cell models, the kit's RVT models copied for each flavour's cell names
$(POWER_DIR)/cells/cells.f: scripts/kit_cell_models.py
	$(PYTHON) scripts/kit_cell_models.py $(@D)

# Design copy
# The layout may be rebuilt while the runs go on, so they all read one copy of
# the netlist and its parasitics, renewed when their checksum changes.
POWER_DESIGN := $(POWER_OUT)/design.sum
POWER_SOURCES = $(NETLIST) $(SPEF) $(POWER_DEF)

$(POWER_DESIGN): FORCE
	@mkdir -p $(@D)
	@for file in $(POWER_SOURCES); do \
	  test -r $$file || { echo "power: cannot read $$file"; exit 1; }; \
	done
	@md5sum $(POWER_SOURCES) > $@.new
	@if cmp -s $@.new $@; then \
	  rm $@.new; \
	else \
	  rm -f $(@D)/netlist.v $(@D)/layout.def $(@D)/parasitics.spef; \
	  cp $(NETLIST) $(@D)/netlist.v; \
	  $(if $(SPEF),cp $(SPEF) $(@D)/parasitics.spef;) \
	  $(if $(POWER_DEF),cp $(POWER_DEF) $(@D)/layout.def;) \
	  mv $@.new $@; \
	fi

$(POWER_OUT)/sim.f: $(POWER_DIR)/cells/cells.f $(POWER_DESIGN) macros/files.f $(POWER_BENCH_LIST)
	cat $(POWER_DIR)/cells/cells.f macros/files.f > $@
	echo $(POWER_OUT)/netlist.v >> $@
	cat $(POWER_BENCH_LIST) >> $@
	echo scripts/power/fec_power_tb.sv >> $@

# Full run
$(POWER_OUT)/%.probe.log: $(POWER_OUT)/sim.f scripts/power/fec_power_tb.sv $(shell cat $(POWER_BENCH_LIST) 2>/dev/null)
	$(POPPY) sim -f $< --top fec_power_tb -nospecify -initreg random:$(POWER_SEED) --threads $(POWER_THREADS) \
	  --build-threads $(POWER_THREADS) +test=$* +period_ns=$(POWER_PERIOD_NS) > $@.new 2>&1 || { grep -v 'names an instance' $@.new | tail -n 20; exit 1; }
	grep -q '^BENCH PASS' $@.new || { grep -v 'names an instance' $@.new | tail -n 20; exit 1; }
	mv $@.new $@

$(POWER_OUT)/%.window: $(POWER_OUT)/%.probe.log scripts/power/window.py
	$(PYTHON) scripts/power/window.py $* $< > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Windowed run
# The bench's clock is low first for the period less its rounded-up high
# phase (470 ps at 941), so the edge of cycle N is at that time plus N - 1
# periods; activity counts from 300 ps after it.
POWER_FIRST_EDGE_PS := $(shell echo $$(($(POWER_PERIOD_PS) - ($(POWER_PERIOD_PS) + 1) / 2)))
$(POWER_OUT)/%.nets.saif: $(POWER_OUT)/%.window $(POWER_OUT)/sim.f
	from=$$(cut -d' ' -f1 $<); to=$$(cut -d' ' -f2 $<); \
	$(POPPY) sim -f $(POWER_OUT)/sim.f --top fec_power_tb -nospecify -initreg random:$(POWER_SEED) --threads $(POWER_THREADS) \
	  --build-threads $(POWER_THREADS) +test=$* +period_ns=$(POWER_PERIOD_NS) +window_from=$$from +window_to=$$to \
	  --activity $@.new --activity-from $$(($(POWER_FIRST_EDGE_PS) + ($$from - 1) * $(POWER_PERIOD_PS) + 300)) \
	  --activity-scope fec_power_tb.bench.dut > $(POWER_OUT)/$*.sim.log 2>&1 \
	  || { grep -v 'names an instance' $(POWER_OUT)/$*.sim.log | tail -n 20; exit 1; }
	grep -q 'window closes at cycle' $(POWER_OUT)/$*.sim.log || { tail -n 20 $(POWER_OUT)/$*.sim.log; exit 1; }
	mv $@.new $@

$(POWER_OUT)/%.pins.saif: $(POWER_OUT)/%.nets.saif scripts/power/saif_pins.py
	$(PYTHON) scripts/power/saif_pins.py $(POWER_OUT)/netlist.v $< $@ --scope fec_power_tb/bench/dut --top $(POWER_TOP)

$(POWER_OUT)/%.power.txt: $(POWER_OUT)/%.pins.saif $(POWER_DESIGN) scripts/power/power.tcl $(POWER_SDC)
	RUN=$* SDC=$(POWER_SDC) NETLIST=$(POWER_OUT)/netlist.v ACTIVITY=$< OUT=$(POWER_OUT) TOP=$(POWER_TOP) \
	  SPEF=$(if $(SPEF),$(POWER_OUT)/parasitics.spef) DEF=$(if $(POWER_DEF),$(POWER_OUT)/layout.def) \
	  $(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit scripts/power/power.tcl > $(POWER_OUT)/$*.power.log 2>&1 \
	  || { grep -v STA-1212 $(POWER_OUT)/$*.power.log | tail -n 20; exit 1; }
	test -s $@ || { grep -v STA-1212 $(POWER_OUT)/$*.power.log | tail -n 20; exit 1; }

$(POWER_OUT)/power.txt: $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run).power.txt) scripts/power/power_table.py \
  scripts/power/saif_pins.py
	PERIOD_PS=$(POWER_PERIOD_PS) $(PYTHON) scripts/power/power_table.py $(POWER_OUT)

.PRECIOUS: $(POWER_OUT)/%.probe.log $(POWER_OUT)/%.window $(POWER_OUT)/%.nets.saif $(POWER_OUT)/%.pins.saif \
  $(POWER_OUT)/%.power.txt
