# Rajkot-LZMS: RTL, bench, layout and sign-off
# The tools that run each step are named in tools/ (see tools/README.rst).

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include flow/eco.mk
include tests/apb_crossing/apb_crossing.mk

LEVELS := lzms_engine lzms_top

.PHONY: all ci test cases model-test bench coverage mutants early signoff-lock

REVISIONS := margin blockrep

# the hand-off views of both levels, of the base and of each revision
all: handoff
handoff: engine-all top-all $(addprefix eco-handoff-,$(REVISIONS))

.PHONY: handoff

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

# each revision's bench on its patched copy of the sources
bench-revisions:
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory eco-$$revision || exit 1; \
	  $(SIGNOFF) run signoff/lzms_engine-$$revision.toml --only lock,design,bench \
	    --out $(BUILD_DIR)/signoff/lzms_engine-$$revision.bench || exit 1; \
	done

.PHONY: bench-revisions

# line and branch coverage of all bench runs together; in CI from RTL freeze on
coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage --out $(BUILD_DIR)/signoff/$$level.coverage || exit 1; \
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
ci: model-test bench apb-crossing bench-revisions bench-g1000 bench-g1000-revisions eco-patch-fault coverage mutants xcheck xcheck-fault engine-place-global engine-place engine-placement-checks-fault engine-check-floorplan engine-check-floorplan-fault engine-equivalence top-equivalence early

test: ci

# sign-off's feed points from the routed layouts: the top where an M8 grid of
# 21.6 um would cross its M7 straps, the engine where the top's M7 straps cross
# u_engine0's M6 straps
power-sources: $(TOP)/results/6_final.def $(ENGINE)/results/6_final.def
	$(PYTHON) scripts/power_sources.py --def $(TOP)/results/6_final.def --layer M7 --pitch 21.6 --offset 5.4 \
	  --toml signoff/lzms_top.common.toml
	$(PYTHON) scripts/power_sources.py --def $(ENGINE)/results/6_final.def --layer M6 \
	  --above $(TOP)/results/6_final.def --above-layer M7 --instance u_engine0 --toml signoff/lzms_engine.common.toml

.PHONY: power-sources

# every level from the sources to GDS, then the sign-off command and the
# project's own checks on the routed design (make -j3 signoff runs them side by
# side); SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_VERDICTS := $(BUILD_DIR)/signoff/verdicts

# Every sign-off run first takes a lock that every make call of the project
# shares, the grades' too, so that only one runs at a time on the machine: a
# top's DRC took the machine's 47 GB to its limit beside an engine's run.
SIGNOFF_LOCK ?= $(abspath $(BUILD_DIR))/signoff/run.lock

# $(1) level
define signoff_level
	@mkdir -p $(SIGNOFF_VERDICTS) $(dir $(SIGNOFF_LOCK))
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_VERDICTS)/$(1).log 2>&1; \
	  echo "$$?" > $(SIGNOFF_VERDICTS)/$(1).status; tail -3 $(SIGNOFF_VERDICTS)/$(1).log
endef

# The engine's run is repeated only when its layout, views or configuration change.
ENGINE_SIGNOFF_INPUTS := $(ENGINE_GDS) $(ENGINE_LEF) $(ENGINE_SPLIT_LEF) $(ENGINE_VIEW_LIBS) $(ENGINE_SPEFS) \
  signoff/lzms_engine.toml signoff/lzms_engine.common.toml signoff/lzms_engine.limits.toml

$(SIGNOFF_VERDICTS)/lzms_engine.status: $(ENGINE_SIGNOFF_INPUTS)
	$(call signoff_level,lzms_engine)

signoff-engine: $(SIGNOFF_VERDICTS)/lzms_engine.status

# The top's macros check takes the engine's GDS on the engine's own drc and lvs
# in the same build, so the top's run waits for the engine's.
signoff-top: top-all signoff-engine
	$(call signoff_level,lzms_top)

# Own checks: those on the routed netlists run beside the top's sign-off, and
# the targets' check and the DRC markers' check, which read the sign-off
# reports, after it.
signoff-own: top-all
	@mkdir -p $(SIGNOFF_VERDICTS)
	$(MAKE) -k CHECK_STAGE=routed scan-shift xcheck flat-timing checks-faults \
	  > $(SIGNOFF_VERDICTS)/own.log 2>&1; echo "$$?" > $(SIGNOFF_VERDICTS)/own.status
	grep -h -E '^(scan_shift|xcheck|flat_timing|check_targets):' $(SIGNOFF_VERDICTS)/own.log || true

signoff-targets: signoff-engine signoff-top
	$(MAKE) -k CHECK_STAGE=routed check-targets drc-markers > $(SIGNOFF_VERDICTS)/targets.log 2>&1; \
	  echo "$$?" > $(SIGNOFF_VERDICTS)/targets.status; tail -16 $(SIGNOFF_VERDICTS)/targets.log

# Each revision: the engine's run on its ECO layout, then the top's with the
# revision's engine views. Their own checks follow the base's pattern.
define signoff_revision
signoff-engine-$(1): eco-handoff-$(1)
	$(MAKE) --no-print-directory eco-engine-equivalence-$(1)
	$$(call signoff_level,lzms_engine-$(1))

signoff-top-$(1): signoff-engine-$(1) | $$(SIGNOFF_TOP_BEFORE_$(1))
	$$(call signoff_level,lzms_top-$(1))
	$(MAKE) --no-print-directory -k CHECK_STAGE=routed checks-revision-$(1) \
	  > $(SIGNOFF_VERDICTS)/own-$(1).log 2>&1; echo "$$$$?" > $(SIGNOFF_VERDICTS)/own-$(1).status
	tail -12 $(SIGNOFF_VERDICTS)/own-$(1).log

.PHONY: signoff-engine-$(1) signoff-top-$(1)
endef

# In a whole sign-off the tops' runs go one at a time: three side by side ran
# the machine out of memory in their DRC.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
SIGNOFF_TOP_BEFORE_margin := signoff-top
endif
ifneq ($(filter signoff signoff-revisions,$(MAKECMDGOALS)),)
SIGNOFF_TOP_BEFORE_blockrep := signoff-top-margin
endif

$(foreach revision,$(REVISIONS),$(eval $(call signoff_revision,$(revision))))

signoff-revisions: $(addprefix signoff-top-,$(REVISIONS))

.PHONY: signoff-revisions

signoff: signoff-own signoff-targets signoff-revisions
	@status=0; for part in lzms_engine lzms_top own targets $(foreach revision,$(REVISIONS),lzms_engine-$(revision) lzms_top-$(revision) own-$(revision)); do \
	  code=$$(cat $(SIGNOFF_VERDICTS)/$$part.status); echo "$$part: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; done; \
	grep -h '^SIGNOFF' $(SIGNOFF_VERDICTS)/lzms_*.log; exit $$status

.PHONY: signoff signoff-engine signoff-top signoff-own signoff-targets

# the placement checks stop the flow on an overlapping macro and on a supply pin on no net
engine-placement-checks-fault: $(ENGINE)/results/3_3_place_detail.odb tests/floorplan/break_placement.tcl flow/placement_checks.tcl
	$(call run_layout,tests/floorplan/break_placement.tcl,$(ENGINE)/logs/placement_checks_fault.log,$(ENGINE_ENV))
	grep "placement checks: both bad inputs failed" $(ENGINE)/logs/placement_checks_fault.log.out

.PHONY: engine-placement-checks-fault

# speed grades beside release 1.0
include flow/grade.mk
