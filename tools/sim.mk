# Gate-level simulations of a placed netlist, included by the top Makefile
# (make -f tools/sim.mk works on its own too)

POPPY ?= poppy
PYTHON ?= python3
SIM_THREADS ?= 4

GATE_SIM_DIR ?= build/verif
GATE_NETLIST ?= build/layout/place_detail.v
# The netlist's top module
GATE_TOP ?= fec
KIT_CELL_DIR := $(GATE_SIM_DIR)/cells
GATE_MODELS := macros/fakeram_256x128.sv macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv

# The netlist runs from X on the kit's cell models, without their timing.
GATE_SIM = $(POPPY) sim -f $(KIT_CELL_DIR)/cells.f $(GATE_MODELS) $(GATE_NETLIST) -nospecify --threads $(SIM_THREADS) -D FEC_TOP=$(GATE_TOP)

SCAN_DIR ?= $(GATE_SIM_DIR)/scan
# Empty: chain lengths and polarities are traced from GATE_NETLIST itself
SCAN_EXPECT ?=
XPROP_DIR ?= $(GATE_SIM_DIR)/xprop
XPROP_STIM ?= tests/cases/config/stim.hex
XPROP_LINES ?= 700

.PHONY: scan-test xprop-test

$(KIT_CELL_DIR)/cells.f: scripts/kit_cell_models.py
	$(PYTHON) scripts/kit_cell_models.py $(KIT_CELL_DIR)

# Scan shift through every chain
scan-test: $(KIT_CELL_DIR)/cells.f $(GATE_NETLIST)
	mkdir -p $(SCAN_DIR)
	if [ -z "$(SCAN_EXPECT)" ]; then \
	  $(PYTHON) tests/scan/chains.py $(GATE_NETLIST) $(SCAN_DIR)/chains.hex > $(SCAN_DIR)/chains.txt; \
	  status=$$?; \
	  cat $(SCAN_DIR)/chains.txt; \
	  test $$status -eq 0; \
	else \
	  cp $(SCAN_EXPECT) $(SCAN_DIR)/chains.hex; \
	fi
	$(GATE_SIM) tests/scan/scan_tb.sv --top scan_tb +chains=$(SCAN_DIR)/chains.hex > $(SCAN_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(scan_tb|SCAN|ERROR)' $(SCAN_DIR)/sim.log; \
	  test $$status -eq 0 && test "$$(grep -E '^(SCAN|ERROR)' $(SCAN_DIR)/sim.log | tail -n 1)" = "SCAN PASS"

# Four-state start, minimum reset and a short stream
xprop-test: $(KIT_CELL_DIR)/cells.f $(GATE_NETLIST)
	mkdir -p $(XPROP_DIR)
	$(GATE_SIM) tests/xprop/xprop_tb.sv --top xprop_tb +stim=$(XPROP_STIM) +lines=$(XPROP_LINES) \
	  > $(XPROP_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(xprop_tb|XPROP|ERROR)' $(XPROP_DIR)/sim.log; \
	  test $$status -eq 0 && test "$$(grep -E '^(XPROP|ERROR)' $(XPROP_DIR)/sim.log | tail -n 1)" = "XPROP PASS"
