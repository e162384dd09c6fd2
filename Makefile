# Rajkot-LZMS: RTL, bench, layout and sign-off
# The tools that run each step are named in tools/ (see tools/README.rst).

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

LEVELS := lzms_engine lzms_top

.PHONY: all ci test cases model-test bench mutants early signoff-lock

all: engine-place top-place

# test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# sign-off groups that need only the sources
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants --out $(BUILD_DIR)/signoff/$$level.mutants || exit 1; \
	done

# constraints and taps before routing: the placed engine, the top's netlist
early: engine-place engine-views top-synth
	$(SIGNOFF) run signoff/lzms_engine.toml --early $(ENGINE)/results/3_3_place_detail.def --out $(BUILD_DIR)/signoff/lzms_engine.early
	$(SIGNOFF) run signoff/lzms_top.toml --early $(TOP_NETLIST) --out $(BUILD_DIR)/signoff/lzms_top.early

# the continuous-integration run: see the README
ci: model-test bench mutants xcheck xcheck-fault engine-place-global engine-place engine-placement-checks-fault engine-check-floorplan engine-check-floorplan-fault engine-equivalence top-equivalence early

test: ci

# the placement checks stop the flow on an overlapping macro and on a supply pin on no net
engine-placement-checks-fault: $(ENGINE)/results/3_3_place_detail.odb tests/floorplan/break_placement.tcl flow/placement_checks.tcl
	$(call run_layout,tests/floorplan/break_placement.tcl,$(ENGINE)/logs/placement_checks_fault.log,$(ENGINE_ENV))
	grep "placement checks: both bad inputs failed" $(ENGINE)/logs/placement_checks_fault.log.out

.PHONY: engine-placement-checks-fault
