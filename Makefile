# FEC block: checks, synthesis, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record makes the whole sign-off write its figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

include tools/tools.mk
include tools/layout.mk
include tools/route.mk
include tools/sim.mk
include tools/power.mk
include tools/views.mk
include tools/eco.mk
include tools/fec16.mk
include tools/fec16_eco2.mk
include tools/fec16_1g2.mk
include tools/fec16_compact.mk

.PHONY: help ci cases model-test conv-test dose-test bench function eco-function early signoff own-checks

help:
	@echo "make ci          what CI runs: model, unit benches, function checks, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make function    sign-off function checks (lock, design, bench, coverage, mutants)"
	@echo "make synth       synthesis into build/synth"
	@echo "make place       layout through detailed placement into build/layout"
	@echo "make eq-place    equivalence of the placed netlist with the RTL"
	@echo "make early       early sign-off on the placed DEF"
	@echo "make final       layout to GDS: clock tree, routing, ECO, fill, GDS, picture"
	@echo "make views       hand-off views: netlist, LEF, Liberty at SS and FF, SPEF, SDC per mode"
	@echo "make eco-final   ECO 1 on the released layout: patched RTL, its synthesis, the ECO stage, GDS, picture"
	@echo "make eco-views   hand-off views of ECO 1's layout, read back and held to the release's LEF"
	@echo "make eco-signoff the whole sign-off of ECO 1 and its own checks, after make signoff's release part"
	@echo "make f16-place   the 16-lane derivative fec16 through detailed placement, in build/fec16"
	@echo "make f16-final   the derivative to GDS, and f16-views its hand-off views"
	@echo "make f16-signoff the whole sign-off of fec16 and its own checks"
	@echo "make e2-final    ECO 2 on the derivative's routed layout, in metal only, and e2-views its hand-off views"
	@echo "make e2-signoff  the whole sign-off of ECO 2 and its own checks"
	@echo "make g12-final   the 1.2 GHz grade fec16_1g2 to GDS in build/fec16_1g2, g12-views its views"
	@echo "make g12-signoff the whole sign-off of the grade and its own checks"
	@echo "make cmp-final   the compact derivative fec16_compact to GDS in build/fec16_compact, cmp-views its views"
	@echo "make cmp-signoff the whole sign-off of the compact derivative and its own checks"
	@echo "make mutant-proofs  proofs that control mutants 102 and 109 cannot reach the ports (mutant-proofs-bad: bad inputs)"
	@echo "make signoff     everything from a clean checkout to GDS, release 1.0.1, ECO 1, fec16, ECO 2, fec16_1g2 and"
	@echo "                 fec16_compact, each with the whole"
	@echo "                 sign-off and the project's own checks, and the mutant proofs"
	@echo "                 (SIGNOFF_FLAGS=--record writes the sign-off figures to runs/signoff.csv)"
	@echo "make layout-reports  hold buffers and clock insertion delay of the final layout"

# Reference model and cases
model-test:
	$(PYTHON) -m unittest model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Unit benches
conv-test:
	sh tests/conv/run.sh

dose-test:
	sh tests/dose/run.sh

# Sign-off function checks on the RTL
function:
	$(SIGNOFF) run signoff/fec.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Constraints and taps on the placed layout
early: $(LAYOUT_DIR)/place_detail.def
	$(SIGNOFF) run signoff/fec.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early

# Function checks of ECO 1's configuration on the patched RTL
eco-function: eco-src
	$(SIGNOFF) run signoff/fec_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco_function

# Function checks of the 16-lane derivative's configuration on its patched RTL
f16-function: f16-src
	$(SIGNOFF) run signoff/fec16.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fec16_function

# Constraints and taps of the derivative's placed layout
f16-early: $(F16_LAYOUT)/place_detail.def
	$(SIGNOFF) run signoff/fec16.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/fec16_early

# Constraints of ECO 1's synthesized netlist, which CI doesn't place
eco-early: $(ECO_DIR)/synth/fec.v
	$(SIGNOFF) run signoff/fec_eco1.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/eco_early

# Constraints and taps of ECO 2's change on the placed derivative
e2-early: $(E2_LAYOUT)/place_eco2.def
	$(SIGNOFF) run signoff/fec16_eco2.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/fec16_eco2_early

# Function checks of the 1.2 GHz grade's configuration on its patched RTL
g12-function: g12-src
	$(SIGNOFF) run signoff/fec16_1g2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fec16_1g2_function

# Constraints and taps of the grade's placed layout
g12-early: $(G12_LAYOUT)/place_detail.def
	$(SIGNOFF) run signoff/fec16_1g2.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/fec16_1g2_early

# The grade's floorplan and scan check, with the derivative's outline, pins
# and macro places
g12-check-floorplan: $(G12_LAYOUT)/place_detail.odb $(F16_LAYOUT)/place_detail.odb
	LEVEL=fec16_1g2 REFERENCE_DEF=$(F16_LAYOUT)/place_detail.def $(OPENROAD) -exit scripts/check_floorplan.tcl

.PHONY: eco-early e2-early g12-function g12-early g12-check-floorplan

# Function checks of the compact derivative's configuration, which reads the
# derivative's patched RTL
cmp-function: cmp-src
	$(SIGNOFF) run signoff/fec16_compact.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fec16_compact_function

# Constraints and taps of the compact derivative's placed layout
cmp-early: $(CMP_LAYOUT)/place_detail.def
	$(SIGNOFF) run signoff/fec16_compact.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/fec16_compact_early

# The compact derivative's floorplan and scan check: its own outline and
# utilization, and the derivative's pin sides and order
cmp-check-floorplan: $(CMP_LAYOUT)/place_detail.odb $(F16_LAYOUT)/place_detail.odb
	LEVEL=fec16_compact ORDER_REFERENCE_DEF=$(F16_LAYOUT)/place_detail.def $(OPENROAD) -exit scripts/check_floorplan.tcl

.PHONY: cmp-function cmp-early cmp-check-floorplan

# Proofs that control mutants 102 and 109, which survive the sign-off
# benches, cannot reach the ports, and the same checks on inputs they must
# refuse
.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	sh tests/mutants/run.sh

mutant-proofs-bad:
	sh tests/mutants/run.sh bad

# Function checks of ECO 2's configuration on its patched RTL
e2-function: e2-src
	$(SIGNOFF) run signoff/fec16_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fec16_eco2_function

f16-check-floorplan: $(F16_LAYOUT)/place_detail.odb
	LEVEL=fec16 $(OPENROAD) -exit scripts/check_floorplan.tcl

# CI runs three jobs at a time, each target's output kept together, to stay
# within its 20 minutes with every level's checks.
CI_JOBS ?= 3
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks

.PHONY: ci-checks
ci-checks: model-test conv-test dose-test function eco-function place eq-place early check_floorplan scan-test \
  xprop-test eco-early f16-function f16-place f16-eq-place f16-early f16-check-floorplan e2-function e2-place \
  e2-eq-place e2-early g12-function g12-place g12-eq-place g12-early g12-check-floorplan cmp-function cmp-place \
  cmp-eq-place cmp-early cmp-check-floorplan

# Whole sign-off and the project's own checks on the final layout
# Every check runs, and the target fails at the end if any of them failed.
# Each level's own checks run beside the next level's sign-off, which
# reads nothing that they write; their logs are printed once they end.
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
SIGNOFF_OUT := build/signoff/fec

signoff: final views eco-final eco-views f16-final f16-views e2-final e2-views g12-final g12-views cmp-final cmp-views
	@mkdir -p build/own_checks
	status=0; \
	own() { $(MAKE) --no-print-directory $$1 > build/own_checks/$$1.log 2>&1; echo $$? > build/own_checks/$$1.status; }; \
	collect() { wait; cat build/own_checks/$$1.log; test "$$(cat build/own_checks/$$1.status)" = 0 || { echo "$$1 failed"; status=1; }; }; \
	$(SIGNOFF) run signoff/fec.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	own own-checks & \
	$(SIGNOFF) run signoff/fec_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	collect own-checks; \
	own eco-own-checks & \
	$(SIGNOFF) run signoff/fec16.toml -j 8 $(SIGNOFF_FLAGS) --out $(F16_SIGNOFF_OUT) || status=1; \
	collect eco-own-checks; \
	own f16-own-checks & \
	$(SIGNOFF) run signoff/fec16_eco2.toml -j 8 $(SIGNOFF_FLAGS) --out $(E2_SIGNOFF_OUT) || status=1; \
	collect f16-own-checks; \
	own e2-own-checks & \
	$(SIGNOFF) run signoff/fec16_1g2.toml -j 8 $(SIGNOFF_FLAGS) --out $(G12_SIGNOFF_OUT) || status=1; \
	collect e2-own-checks; \
	own g12-own-checks & \
	$(SIGNOFF) run signoff/fec16_compact.toml -j 8 $(SIGNOFF_FLAGS) --out $(CMP_SIGNOFF_OUT) || status=1; \
	collect g12-own-checks; \
	own cmp-own-checks & \
	own mutant-proofs; collect cmp-own-checks; \
	cat build/own_checks/mutant-proofs.log; \
	test "$$(cat build/own_checks/mutant-proofs.status)" = 0 || { echo "mutant-proofs failed"; status=1; }; \
	exit $$status

own-checks: final
	status=0; \
	$(MAKE) --no-print-directory scan-test GATE_NETLIST=$(FINAL_NETLIST) SCAN_DIR=build/verif/scan_final || status=1; \
	$(MAKE) --no-print-directory xprop-test GATE_NETLIST=$(FINAL_NETLIST) XPROP_DIR=build/verif/xprop_final || status=1; \
	$(MAKE) --no-print-directory cell-shares NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(FINAL_NETLIST) SPEF=$(wildcard $(SIGNOFF_OUT)/parasitics/TT.spef) || status=1; \
	$(MAKE) --no-print-directory check_floorplan || status=1; \
	$(MAKE) --no-print-directory layout-reports || status=1; \
	exit $$status

# ECO 1's own checks: the same as the release's on the ECO's layout, its
# power targets against the release's power, and its equivalence with the
# patched RTL
ECO_NETLIST := $(ECO_LAYOUT)/final.v
ECO_POWER_DIR := $(ECO_DIR)/power
ECO_PARTIAL_GOAL := 33

eco-own-checks: eco-final
	status=0; \
	$(MAKE) --no-print-directory scan-test GATE_NETLIST=$(ECO_NETLIST) SCAN_DIR=build/verif/scan_eco1 || status=1; \
	$(MAKE) --no-print-directory xprop-test GATE_NETLIST=$(ECO_NETLIST) XPROP_DIR=build/verif/xprop_eco1 || status=1; \
	$(MAKE) --no-print-directory cell-shares NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(ECO_NETLIST) SPEF=$(wildcard $(ECO_SIGNOFF_OUT)/parasitics/TT.spef) \
	  POWER_DIR=$(ECO_POWER_DIR) || status=1; \
	$(MAKE) --no-print-directory eco-power-check || status=1; \
	$(MAKE) --no-print-directory eco-layout-reports || status=1; \
	$(MAKE) --no-print-directory eq-eco || status=1; \
	exit $$status

.PHONY: eco-signoff eco-own-checks eco-power-check eco-layout-reports
eco-signoff: eco-final eco-views
	status=0; \
	$(SIGNOFF) run signoff/fec_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-power-check:
	$(PYTHON) scripts/eco_power_check.py build/power/final/power.txt $(ECO_POWER_DIR)/final/power.txt \
	  --partial-goal $(ECO_PARTIAL_GOAL) --pending tb/pending > $(ECO_POWER_DIR)/eco_power_check.txt; \
	  status=$$?; cat $(ECO_POWER_DIR)/eco_power_check.txt; exit $$status

eco-layout-reports: eco-final
	$(PYTHON) scripts/hold_buffers.py $(ECO_NETLIST) | tee $(ECO_LAYOUT)/reports/hold_buffers.txt
	test -r $(ECO_SIGNOFF_OUT)/parasitics/SS.spef || { echo "eco-layout-reports: no SS parasitics from sign-off"; exit 1; }
	DEF=$(ECO_LAYOUT)/final.def SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef OUTPUT=$(ECO_LAYOUT)/reports/clock_latency.txt \
	  $(OPENROAD) -no_init -exit scripts/clock_latency.tcl > $(ECO_LOGS)/clock_latency.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/clock_latency.log; exit 1; }
	head -n 12 $(ECO_LAYOUT)/reports/clock_latency.txt

# Hold buffers and clock insertion delay of the final layout, as reports
.PHONY: layout-reports
layout-reports: final
	$(PYTHON) scripts/hold_buffers.py $(FINAL_NETLIST) | tee $(LAYOUT_DIR)/reports/hold_buffers.txt
	test -r $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "layout-reports: no SS parasitics from sign-off"; exit 1; }
	SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef $(OPENROAD) -no_init -exit scripts/clock_latency.tcl \
	  > $(LAYOUT_LOGS)/clock_latency.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/clock_latency.log; exit 1; }
	head -n 12 $(LAYOUT_DIR)/reports/clock_latency.txt

# Small picture of the routed block of release 1.1 for the README
doc/layout.png: flow/picture.tcl $(ECO_LAYOUT)/final.def
	LAYOUT=$(ECO_LAYOUT) STAGE=final IMAGE=$@ WIDTH=720 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(ECO_LOGS)/readme_picture.log 2>&1 || { tail -n 30 $(ECO_LOGS)/readme_picture.log; exit 1; }

# The derivative's own checks: scan shift and four-state runs, cell shares,
# power of the three workloads, floorplan and scan check, hold buffers and
# clock latency, and the equivalence of its final netlist with the patched RTL
F16_FINAL_NETLIST := $(F16_LAYOUT)/final.v

f16-own-checks: f16-final
	status=0; \
	$(MAKE) --no-print-directory scan-test GATE_NETLIST=$(F16_FINAL_NETLIST) GATE_TOP=fec16 SCAN_DIR=build/verif/scan_fec16 || status=1; \
	$(MAKE) --no-print-directory xprop-test GATE_NETLIST=$(F16_FINAL_NETLIST) GATE_TOP=fec16 XPROP_DIR=build/verif/xprop_fec16 || status=1; \
	$(MAKE) --no-print-directory cell-shares NETLIST=$(F16_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(F16_FINAL_NETLIST) SPEF=$(wildcard $(F16_SIGNOFF_OUT)/parasitics/TT.spef) \
	  POWER_DIR=$(F16)/power POWER_TOP=fec16 POWER_BENCH_LIST=$(F16)/bench.f || status=1; \
	$(MAKE) --no-print-directory f16-check-floorplan || status=1; \
	$(MAKE) --no-print-directory f16-layout-reports || status=1; \
	$(MAKE) --no-print-directory f16-eq-final || status=1; \
	exit $$status

.PHONY: f16-function f16-early f16-check-floorplan f16-own-checks f16-signoff f16-layout-reports
f16-signoff: f16-final f16-views
	status=0; \
	$(SIGNOFF) run signoff/fec16.toml -j 8 $(SIGNOFF_FLAGS) --out $(F16_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory f16-own-checks || status=1; \
	exit $$status

f16-layout-reports: f16-final
	@mkdir -p $(F16_LAYOUT)/reports
	$(PYTHON) scripts/hold_buffers.py $(F16_FINAL_NETLIST) | tee $(F16_LAYOUT)/reports/hold_buffers.txt
	test -r $(F16_SIGNOFF_OUT)/parasitics/SS.spef || { echo "f16-layout-reports: no SS parasitics from sign-off"; exit 1; }
	LEVEL=fec16 SPEF=$(F16_SIGNOFF_OUT)/parasitics/SS.spef $(OPENROAD) -no_init -exit scripts/clock_latency.tcl \
	  > $(F16_LOGS)/clock_latency.log 2>&1 || { tail -n 20 $(F16_LOGS)/clock_latency.log; exit 1; }
	head -n 12 $(F16_LAYOUT)/reports/clock_latency.txt

# The derivative's spare clusters, picked out on its routed layout
doc/fec16_spares.png: flow/picture.tcl $(F16_LAYOUT)/final.def
	LEVEL=fec16 STAGE=final IMAGE=$@ WIDTH=720 HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(F16_LOGS)/spares_picture.log 2>&1 || { tail -n 30 $(F16_LOGS)/spares_picture.log; exit 1; }

# Small picture of the routed derivative for the README
doc/fec16_layout.png: flow/picture.tcl $(F16_LAYOUT)/final.def
	LEVEL=fec16 STAGE=final IMAGE=$@ WIDTH=720 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(F16_LOGS)/readme_picture.log 2>&1 || { tail -n 30 $(F16_LOGS)/readme_picture.log; exit 1; }

# ECO 2's own checks: those of the derivative on the ECO's layout, power of
# the three workloads no higher than the derivative's, and the equivalence of
# its final netlist with the patched RTL
E2_FINAL_NETLIST := $(E2_LAYOUT)/final.v
E2_POWER_DIR := $(E2)/power

e2-own-checks: e2-final
	status=0; \
	$(MAKE) --no-print-directory scan-test GATE_NETLIST=$(E2_FINAL_NETLIST) GATE_TOP=fec16 SCAN_DIR=build/verif/scan_fec16_eco2 || status=1; \
	$(MAKE) --no-print-directory xprop-test GATE_NETLIST=$(E2_FINAL_NETLIST) GATE_TOP=fec16 XPROP_DIR=build/verif/xprop_fec16_eco2 || status=1; \
	$(MAKE) --no-print-directory cell-shares NETLIST=$(E2_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(E2_FINAL_NETLIST) SPEF=$(wildcard $(E2_SIGNOFF_OUT)/parasitics/TT.spef) \
	  POWER_DIR=$(E2_POWER_DIR) POWER_TOP=fec16 POWER_BENCH_LIST=$(E2)/bench.f || status=1; \
	$(MAKE) --no-print-directory e2-power-check || status=1; \
	$(MAKE) --no-print-directory e2-check-spares || status=1; \
	$(MAKE) --no-print-directory e2-layout-reports || status=1; \
	$(MAKE) --no-print-directory e2-eq-final || status=1; \
	exit $$status

.PHONY: e2-function e2-own-checks e2-signoff e2-power-check e2-check-spares e2-layout-reports
e2-signoff: e2-final e2-views
	status=0; \
	$(SIGNOFF) run signoff/fec16_eco2.toml -j 8 $(SIGNOFF_FLAGS) --out $(E2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory e2-own-checks || status=1; \
	exit $$status

e2-power-check:
	$(PYTHON) scripts/eco_power_check.py $(F16)/power/final/power.txt $(E2_POWER_DIR)/final/power.txt \
	  > $(E2_POWER_DIR)/eco_power_check.txt; status=$$?; cat $(E2_POWER_DIR)/eco_power_check.txt; exit $$status

# The spares after the change: every one still in place, and those that
# the change used listed
e2-check-spares: e2-final
	LEVEL=fec16 DEF=$(E2_LAYOUT)/final.def SPARES_ONLY=1 SPARES_USED="$$(cat $(E2_LAYOUT)/reports/eco2_spares_used.txt)" \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

e2-layout-reports: e2-final
	@mkdir -p $(E2_LAYOUT)/reports
	$(PYTHON) scripts/hold_buffers.py $(E2_FINAL_NETLIST) | tee $(E2_LAYOUT)/reports/hold_buffers.txt
	test -r $(E2_SIGNOFF_OUT)/parasitics/SS.spef || { echo "e2-layout-reports: no SS parasitics from sign-off"; exit 1; }
	LEVEL=fec16 DEF=$(E2_LAYOUT)/final.def SPEF=$(E2_SIGNOFF_OUT)/parasitics/SS.spef \
	  OUTPUT=$(E2_LAYOUT)/reports/clock_latency.txt $(OPENROAD) -no_init -exit scripts/clock_latency.tcl \
	  > $(E2_LOGS)/clock_latency.log 2>&1 || { tail -n 20 $(E2_LOGS)/clock_latency.log; exit 1; }
	head -n 12 $(E2_LAYOUT)/reports/clock_latency.txt

# The grade's own checks: those of the derivative at 833 ps, its floorplan
# held to the derivative's outline, pins and macro places, and the
# equivalence of its final netlist with the patched RTL
G12_FINAL_NETLIST := $(G12_LAYOUT)/final.v

g12-own-checks: g12-final
	status=0; \
	$(MAKE) --no-print-directory scan-test GATE_NETLIST=$(G12_FINAL_NETLIST) GATE_TOP=fec16 SCAN_DIR=build/verif/scan_fec16_1g2 || status=1; \
	$(MAKE) --no-print-directory xprop-test GATE_NETLIST=$(G12_FINAL_NETLIST) GATE_TOP=fec16 XPROP_DIR=build/verif/xprop_fec16_1g2 || status=1; \
	$(MAKE) --no-print-directory cell-shares NETLIST=$(G12_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(G12_FINAL_NETLIST) SPEF=$(wildcard $(G12_SIGNOFF_OUT)/parasitics/TT.spef) \
	  POWER_DIR=$(G12)/power POWER_TOP=fec16 POWER_BENCH_LIST=$(G12)/bench.f POWER_PERIOD_PS=833 POWER_SDC=$(G12_SDC) || status=1; \
	$(MAKE) --no-print-directory g12-check-floorplan || status=1; \
	$(MAKE) --no-print-directory g12-layout-reports || status=1; \
	$(MAKE) --no-print-directory g12-eq-final || status=1; \
	exit $$status

.PHONY: g12-own-checks g12-signoff g12-layout-reports
g12-signoff: g12-final g12-views
	status=0; \
	$(SIGNOFF) run signoff/fec16_1g2.toml -j 8 $(SIGNOFF_FLAGS) --out $(G12_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory g12-own-checks || status=1; \
	exit $$status

g12-layout-reports: g12-final
	@mkdir -p $(G12_LAYOUT)/reports
	$(PYTHON) scripts/hold_buffers.py $(G12_FINAL_NETLIST) | tee $(G12_LAYOUT)/reports/hold_buffers.txt
	test -r $(G12_SIGNOFF_OUT)/parasitics/SS.spef || { echo "g12-layout-reports: no SS parasitics from sign-off"; exit 1; }
	LEVEL=fec16_1g2 SPEF=$(G12_SIGNOFF_OUT)/parasitics/SS.spef $(OPENROAD) -no_init -exit scripts/clock_latency.tcl \
	  > $(G12_LOGS)/clock_latency.log 2>&1 || { tail -n 20 $(G12_LOGS)/clock_latency.log; exit 1; }
	head -n 12 $(G12_LAYOUT)/reports/clock_latency.txt

# Small picture of the routed grade for the README
doc/fec16_1g2_layout.png: flow/picture.tcl $(G12_LAYOUT)/final.def
	LEVEL=fec16_1g2 STAGE=final IMAGE=$@ WIDTH=720 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(G12_LOGS)/readme_picture.log 2>&1 || { tail -n 30 $(G12_LOGS)/readme_picture.log; exit 1; }

# The compact derivative's own checks: those of the derivative on its own
# layout, its floorplan held to its outline and to the derivative's pin
# order, and the equivalence of its final netlist with the patched RTL
CMP_FINAL_NETLIST := $(CMP_LAYOUT)/final.v

cmp-own-checks: cmp-final
	status=0; \
	$(MAKE) --no-print-directory scan-test GATE_NETLIST=$(CMP_FINAL_NETLIST) GATE_TOP=fec16 SCAN_DIR=build/verif/scan_fec16_compact || status=1; \
	$(MAKE) --no-print-directory xprop-test GATE_NETLIST=$(CMP_FINAL_NETLIST) GATE_TOP=fec16 XPROP_DIR=build/verif/xprop_fec16_compact || status=1; \
	$(MAKE) --no-print-directory cell-shares NETLIST=$(CMP_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(CMP_FINAL_NETLIST) SPEF=$(wildcard $(CMP_SIGNOFF_OUT)/parasitics/TT.spef) \
	  POWER_DIR=$(CMP)/power POWER_TOP=fec16 POWER_BENCH_LIST=$(F16)/bench.f || status=1; \
	$(MAKE) --no-print-directory cmp-check-floorplan || status=1; \
	$(MAKE) --no-print-directory cmp-layout-reports || status=1; \
	$(MAKE) --no-print-directory cmp-eq-final || status=1; \
	exit $$status

.PHONY: cmp-own-checks cmp-signoff cmp-layout-reports
cmp-signoff: cmp-final cmp-views
	status=0; \
	$(SIGNOFF) run signoff/fec16_compact.toml -j 8 $(SIGNOFF_FLAGS) --out $(CMP_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory cmp-own-checks || status=1; \
	exit $$status

cmp-layout-reports: cmp-final
	@mkdir -p $(CMP_LAYOUT)/reports
	$(PYTHON) scripts/hold_buffers.py $(CMP_FINAL_NETLIST) | tee $(CMP_LAYOUT)/reports/hold_buffers.txt
	test -r $(CMP_SIGNOFF_OUT)/parasitics/SS.spef || { echo "cmp-layout-reports: no SS parasitics from sign-off"; exit 1; }
	LEVEL=fec16_compact SPEF=$(CMP_SIGNOFF_OUT)/parasitics/SS.spef $(OPENROAD) -no_init -exit scripts/clock_latency.tcl \
	  > $(CMP_LOGS)/clock_latency.log 2>&1 || { tail -n 20 $(CMP_LOGS)/clock_latency.log; exit 1; }
	head -n 12 $(CMP_LAYOUT)/reports/clock_latency.txt

# Small picture of the routed compact derivative for the README
doc/fec16_compact_layout.png: flow/picture.tcl $(CMP_LAYOUT)/final.def
	LEVEL=fec16_compact STAGE=final IMAGE=$@ WIDTH=720 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(CMP_LOGS)/readme_picture.log 2>&1 || { tail -n 30 $(CMP_LOGS)/readme_picture.log; exit 1; }

# Placed compact derivative, for the record of its floorplan trial
doc/fec16_compact_place.png: flow/picture.tcl $(CMP_LAYOUT)/place_detail.def
	LEVEL=fec16_compact STAGE=place_detail IMAGE=$@ WIDTH=1000 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(CMP_LOGS)/trial_picture.log 2>&1 || { tail -n 30 $(CMP_LOGS)/trial_picture.log; exit 1; }
