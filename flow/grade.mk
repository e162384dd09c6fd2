# Speed grades: release 1.0's design at a faster core clock, built beside it
# (specification, Speed grade g1000).
#
# A grade builds in $(BUILD_DIR)/GRADE by a sub-make of the same make files,
# with
#   - the core period for the constraints (LZMS_CLK_PERIOD_PS; the SDCs take
#     release 1.0's 1,176 ps when it is unset),
#   - release 1.0's layout settings with the grade's own (flow/GRADE/LEVEL.cfg)
#     merged in by flow/merge_settings.py,
#   - design descriptions with the grade's clock (scripts/grade_design.py), so
#     that the bench runs at the grade's period,
#   - release 1.0's pins, from pin files of its routed layouts
#     (flow/GRADE/LEVEL.pins, written by scripts/pins.py extract),
#   - its sign-off configurations, signoff/LEVEL-GRADE.toml, and the own
#     checks with the grade's limits and flat timing's skew bound, and the
#     pins' check against the pin files.
# Nothing here changes a setting, a file or a default of release 1.0.
#
#   make g1000-TARGET     any flow or check target in the grade's sub-make
#   make bench-g1000      the grade's benches (lock, design, bench)
#   make signoff-g1000    the grade from RTL to GDS at both levels, its two
#                         sign-off runs and the own checks (make -j3 runs
#                         them side by side)
#   make handoff-g1000    the grade's hand-off views
#   make signoff-g1000-REV  the revision REV (margin, blockrep) by ECO on the
#                         grade's routed engine, both levels' sign-off runs
#                         and the revision's own checks
#   make signoff-g1000-revisions  both revisions, the tops' runs one at a time
#   make handoff-g1000-REV  the revision's hand-off views
#   make bench-g1000-revisions  each revision's engine bench at the grade's clock

GRADES := g1000
GRADE_PERIOD_PS_g1000 := 1000
GRADE_PERIOD_NS_g1000 := 1.0
# flat timing's bound on the register skew at an engine boundary: 5.1% of the
# period, as release 1.0's 60 ps of 1,176 (specification, Speed grade g1000)
GRADE_SKEW_PS_g1000 := 51

ifndef GRADE

GRADE_SIGNOFF_REPORTS := $(BUILD_DIR)/signoff

# the grade's sub-make; $(1) grade
grade_make = $(MAKE) --no-print-directory GRADE=$(1) BUILD_DIR=$(BUILD_DIR)/$(1) \
  LZMS_CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(1)) \
  ENGINE_CFG=$(BUILD_DIR)/$(1)/settings/lzms_engine.cfg TOP_CFG=$(BUILD_DIR)/$(1)/settings/lzms_top.cfg \
  ENGINE_JSON=$(BUILD_DIR)/$(1)/designs/lzms_engine.json TOP_JSON=$(BUILD_DIR)/$(1)/design.json \
  SIGNOFF_REPORTS=$(GRADE_SIGNOFF_REPORTS) SIGNOFF_LOCK=$(SIGNOFF_LOCK) \
  ENGINE_SIGNOFF_REPORT=$(GRADE_SIGNOFF_REPORTS)/lzms_engine-$(1)/report.json \
  TOP_SIGNOFF_REPORT=$(GRADE_SIGNOFF_REPORTS)/lzms_top-$(1)/report.json \
  ENGINE_LIMITS=signoff/lzms_engine-$(1).limits.toml TOP_LIMITS=signoff/lzms_top-$(1).limits.toml \
  FLAT_REGISTER_SKEW_PS=$(GRADE_SKEW_PS_$(1)) \
  ENGINE_PIN_FILE=flow/$(1)/lzms_engine.pins TOP_PIN_FILE=flow/$(1)/lzms_top.pins \
  ECO_DESIGN_PERIOD_NS=$(GRADE_PERIOD_NS_$(1)) SIGNOFF_GRADE=-$(1) REVISION_GRADE_CHECKS='pins pins-fault'

define grade_rules
# the grade's settings and design descriptions, rewritten only when their
# content changes
grade-sources-$(1):
	@mkdir -p $(BUILD_DIR)/$(1)/settings $(BUILD_DIR)/$(1)/designs
	$(PYTHON) flow/merge_settings.py flow/lzms_engine.cfg flow/$(1)/lzms_engine.cfg $(BUILD_DIR)/$(1)/settings/lzms_engine.cfg
	$(PYTHON) flow/merge_settings.py flow/lzms_top.cfg flow/$(1)/lzms_top.cfg $(BUILD_DIR)/$(1)/settings/lzms_top.cfg
	$(PYTHON) scripts/grade_design.py --period-ns $(GRADE_PERIOD_NS_$(1)) designs/lzms_engine.json $(BUILD_DIR)/$(1)/designs/lzms_engine.json
	$(PYTHON) scripts/grade_design.py --period-ns $(GRADE_PERIOD_NS_$(1)) design.json $(BUILD_DIR)/$(1)/design.json

$(1)-%: grade-sources-$(1)
	$$(call grade_make,$(1)) $$*

bench-$(1): grade-sources-$(1)
	for level in lzms_engine lzms_top; do \
	  $(SIGNOFF) run signoff/$$$$level-$(1).toml --only lock,design,bench --out $(BUILD_DIR)/signoff/$$$$level-$(1).bench || exit 1; \
	done

handoff-$(1): grade-sources-$(1)
	$$(call grade_make,$(1)) engine-all top-all

# sign-off: the build, the engine's run, then the top's; the own checks on the
# routed netlists beside them, and the targets' and DRC markers' checks, which
# read the sign-off reports, last
signoff-build-$(1): grade-sources-$(1)
	$$(call grade_make,$(1)) engine-all top-all

signoff-engine-$(1): signoff-build-$(1)
	$$(call signoff_level,lzms_engine-$(1))

signoff-top-$(1): signoff-engine-$(1)
	$$(call signoff_level,lzms_top-$(1))

signoff-own-$(1): signoff-build-$(1)
	@mkdir -p $(SIGNOFF_VERDICTS)
	$$(call grade_make,$(1)) -k CHECK_STAGE=routed scan-shift xcheck flat-timing pins checks-faults pins-fault \
	  > $(SIGNOFF_VERDICTS)/own-$(1).log 2>&1; echo "$$$$?" > $(SIGNOFF_VERDICTS)/own-$(1).status
	grep -h -E '^(scan_shift|xcheck|flat_timing|pins):' $(SIGNOFF_VERDICTS)/own-$(1).log || true

signoff-targets-$(1): signoff-top-$(1)
	$$(call grade_make,$(1)) -k CHECK_STAGE=routed check-targets drc-markers \
	  > $(SIGNOFF_VERDICTS)/targets-$(1).log 2>&1; echo "$$$$?" > $(SIGNOFF_VERDICTS)/targets-$(1).status
	tail -16 $(SIGNOFF_VERDICTS)/targets-$(1).log

signoff-$(1): signoff-own-$(1) signoff-targets-$(1)
	@status=0; for part in lzms_engine-$(1) lzms_top-$(1) own-$(1) targets-$(1); do \
	  code=$$$$(cat $(SIGNOFF_VERDICTS)/$$$$part.status); echo "$$$$part: exit $$$$code"; \
	  [ "$$$$code" = 0 ] || status=1; done; \
	grep -h '^SIGNOFF' $(SIGNOFF_VERDICTS)/lzms_engine-$(1).log $(SIGNOFF_VERDICTS)/lzms_top-$(1).log; exit $$$$status

.PHONY: grade-sources-$(1) bench-$(1) handoff-$(1) signoff-build-$(1) signoff-engine-$(1) signoff-top-$(1) \
  signoff-own-$(1) signoff-targets-$(1) signoff-$(1)
endef

$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))

# The revisions on a grade: release 1.0's ECO scripts and patches on the
# grade's routed engine (flow/eco.mk, eco/), in $(BUILD_DIR)/GRADE/eco/REV.
# $(1) grade, $(2) revision
define grade_revision_rules
handoff-$(1)-$(2): grade-sources-$(1)
	$$(call grade_make,$(1)) eco-handoff-$(2)

signoff-engine-$(1)-$(2): handoff-$(1)
	$$(call grade_make,$(1)) eco-handoff-$(2)
	$$(call grade_make,$(1)) eco-engine-equivalence-$(2)
	$$(call signoff_level,lzms_engine-$(1)-$(2))

signoff-top-$(1)-$(2): signoff-engine-$(1)-$(2) | $$(GRADE_TOP_BEFORE_$(1)_$(2))
	$$(call signoff_level,lzms_top-$(1)-$(2))
	$$(call grade_make,$(1)) -k CHECK_STAGE=routed checks-revision-$(2) \
	  > $(SIGNOFF_VERDICTS)/own-$(1)-$(2).log 2>&1; echo "$$$$?" > $(SIGNOFF_VERDICTS)/own-$(1)-$(2).status
	tail -14 $(SIGNOFF_VERDICTS)/own-$(1)-$(2).log

signoff-$(1)-$(2): signoff-top-$(1)-$(2)
	@status=0; for part in lzms_engine-$(1)-$(2) lzms_top-$(1)-$(2) own-$(1)-$(2); do \
	  code=$$$$(cat $(SIGNOFF_VERDICTS)/$$$$part.status); echo "$$$$part: exit $$$$code"; \
	  [ "$$$$code" = 0 ] || status=1; done; \
	grep -h '^SIGNOFF' $(SIGNOFF_VERDICTS)/lzms_engine-$(1)-$(2).log $(SIGNOFF_VERDICTS)/lzms_top-$(1)-$(2).log; exit $$$$status

.PHONY: handoff-$(1)-$(2) signoff-engine-$(1)-$(2) signoff-top-$(1)-$(2) signoff-$(1)-$(2)
endef

# The tops' runs go one at a time: two side by side ran the machine out of
# memory in their DRC.
ifneq ($(filter signoff-g1000-revisions,$(MAKECMDGOALS)),)
GRADE_TOP_BEFORE_g1000_blockrep := signoff-top-g1000-margin
endif

$(foreach grade,$(GRADES),$(foreach revision,$(REVISIONS),$(eval $(call grade_revision_rules,$(grade),$(revision)))))

# $(1) grade
define grade_revisions
signoff-$(1)-revisions: $(addprefix signoff-$(1)-,$(REVISIONS))

bench-$(1)-revisions: grade-sources-$(1)
	for revision in $(REVISIONS); do \
	  $$(call grade_make,$(1)) eco-$$$$revision || exit 1; \
	  $(SIGNOFF) run signoff/lzms_engine-$(1)-$$$$revision.toml --only lock,design,bench \
	    --out $(BUILD_DIR)/signoff/lzms_engine-$(1)-$$$$revision.bench || exit 1; \
	done

.PHONY: signoff-$(1)-revisions bench-$(1)-revisions
endef

$(foreach grade,$(GRADES),$(eval $(call grade_revisions,$(grade))))

endif

# ---------------------------------------------------------------------------
# The engines of releases 1.0 and 1.1 stay as they were: clean copies (git
# archive) of each release's commit and of HEAD are built side by side,
# release 1.0 by 'make handoff' and release 1.1 (the grade g1000) by 'make
# handoff-g1000', and every engine's netlists, DEF and GDS are compared byte
# for byte (scripts/release_compare.py). The tops are new in release 1.3.
# Uncommitted changes are not in any copy.
RELEASE_REFERENCE ?= 7d12c68
RELEASE_GRADE_REFERENCE ?= 850a38f
RELEASE_COMPARE := $(BUILD_DIR)/release_compare
RELEASE_COMPARE_THREADS ?= 4

# $(1) side (reference, grade_reference, head), $(2) commit, $(3) targets
define release_build
	rm -rf $(RELEASE_COMPARE)/$(1) && mkdir -p $(RELEASE_COMPARE)/$(1)
	git archive $(2) | tar -x -C $(RELEASE_COMPARE)/$(1)
	MAKEFLAGS= $(MAKE) -C $(RELEASE_COMPARE)/$(1) $(3) TOOL_THREADS=$(RELEASE_COMPARE_THREADS) \
	  > $(RELEASE_COMPARE)/$(1).log 2>&1 || { tail -20 $(RELEASE_COMPARE)/$(1).log; exit 1; }
endef

release-compare-reference:
	$(call release_build,reference,$(RELEASE_REFERENCE),handoff)

release-compare-grade-reference:
	$(call release_build,grade_reference,$(RELEASE_GRADE_REFERENCE),handoff-g1000)

release-compare-head:
	$(call release_build,head,HEAD,handoff handoff-g1000)

release-compare: release-compare-reference release-compare-grade-reference release-compare-head
	$(MAKE) --no-print-directory release-compare-check

# the comparisons alone, on the builds that are there
release-compare-check:
	@status=0; \
	$(PYTHON) scripts/release_compare.py --reference $(RELEASE_COMPARE)/reference/build \
	  --build $(RELEASE_COMPARE)/head/build > $(RELEASE_COMPARE)/compare.txt || status=1; \
	$(PYTHON) scripts/release_compare.py --release 1.1 --reference $(RELEASE_COMPARE)/grade_reference/build \
	  --build $(RELEASE_COMPARE)/head/build > $(RELEASE_COMPARE)/compare_1.1.txt || status=1; \
	cat $(RELEASE_COMPARE)/compare.txt $(RELEASE_COMPARE)/compare_1.1.txt; exit $$status

# Each comparison must fail on a copy of HEAD's outputs with one DEF changed.
RELEASE_CHANGED := $(RELEASE_COMPARE)/changed

# $(1) release, $(2) reference side, $(3) the file changed
define release_compare_fault
	rm -rf $(RELEASE_CHANGED)
	for file in $$($(PYTHON) scripts/release_compare.py --release $(1) --list); do \
	  mkdir -p $(RELEASE_CHANGED)/$$(dirname $$file); \
	  ln -s $(abspath $(RELEASE_COMPARE)/head/build)/$$file $(RELEASE_CHANGED)/$$file; done
	rm $(RELEASE_CHANGED)/$(3)
	sed '1s/^/# one line added\n/' $(RELEASE_COMPARE)/head/build/$(3) > $(RELEASE_CHANGED)/$(3)
	@if $(PYTHON) scripts/release_compare.py --release $(1) --reference $(RELEASE_COMPARE)/$(2)/build \
	  --build $(RELEASE_CHANGED) > $(RELEASE_CHANGED)/compare.txt; then \
	  cat $(RELEASE_CHANGED)/compare.txt; echo "release_compare passed a changed DEF of release $(1)"; exit 1; fi
	@grep -F 'FAIL $(3): differs' $(RELEASE_CHANGED)/compare.txt
	@tail -1 $(RELEASE_CHANGED)/compare.txt
endef

release-compare-fault:
	$(call release_compare_fault,1.0,reference,lzms_engine/results/6_final.def)
	$(call release_compare_fault,1.1,grade_reference,g1000/lzms_engine/results/6_final.def)

.PHONY: release-compare release-compare-check release-compare-reference release-compare-grade-reference
.PHONY: release-compare-head release-compare-fault

# The grade's pin files against release 1.0's routed layouts of a build (by
# default HEAD's, that release-compare made): they must still be its pins.
PIN_SOURCE_BUILD ?= $(RELEASE_COMPARE)/head/build

grade-pin-files:
	@status=0; for grade in $(GRADES); do for level in lzms_engine lzms_top; do \
	  out=$$($(PYTHON) scripts/pins.py compare --pins flow/$$grade/$$level.pins \
	    --def $(PIN_SOURCE_BUILD)/$$level/results/6_final.def) || status=1; \
	  echo "$$grade $$level: $$(echo "$$out" | tail -1)"; \
	done; done; exit $$status

.PHONY: grade-pin-files
