# FEC block: checks, synthesis, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include tools/layout.mk

.PHONY: help ci cases model-test conv-test dose-test bench function early

help:
	@echo "make ci          what CI runs: model, unit benches, function checks, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make function    sign-off function checks (lock, design, bench, coverage, mutants)"
	@echo "make synth       synthesis into build/synth"
	@echo "make place       layout through detailed placement into build/layout"
	@echo "make eq-place    equivalence of the placed netlist with the RTL"
	@echo "make early       early sign-off on the placed DEF"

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

ci: model-test conv-test dose-test function place eq-place early check_floorplan
