# Revisions after netlist freeze, each on its own patched copy of the frozen sources

ECO_REVISIONS := margin blockrep
ECO_PATCHES ?= eco
ECO_BUILD := $(BUILD_DIR)/eco
ECO_TARGETS := $(addprefix eco-,$(ECO_REVISIONS))
# A speed grade sets the core clock's period of the copy's design files, so
# that the revision's bench runs at the grade's clock; release 1.0 leaves it.
ECO_DESIGN_PERIOD_NS ?=

# Only what the copy holds is removed, since other builds of a revision may
# sit beside it.
ECO_COPIED := rtl tb sim tests design.json designs

eco: $(ECO_TARGETS)

# The copy's design files name the copy's RTL, bench and cases, and its bench
# reads its cases from the copy, so a run on it never takes the base's.
$(ECO_TARGETS): eco-%:
	@patches="$$(ls $(ECO_PATCHES)/$*/*.patch 2>/dev/null | sort)"; \
	  if [ -z "$$patches" ]; then echo "eco-$*: $(ECO_PATCHES)/$* holds no patch"; exit 1; fi
	rm -rf $(addprefix $(ECO_BUILD)/$*/,$(ECO_COPIED))
	mkdir -p $(ECO_BUILD)/$*/designs
	cp -r rtl tb sim design.json $(ECO_BUILD)/$*/
	cp designs/*.json $(ECO_BUILD)/$*/designs/

	for patch in $$(ls $(ECO_PATCHES)/$*/*.patch | sort); do \
	  echo "eco-$*: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)/$* < $$patch || exit 1; \
	done

	$(PYTHON) model/gen_cases.py --revision $* --quiet --out $(ECO_BUILD)/$*/tests/cases
	$(PYTHON) eco/relocate.py $(ECO_BUILD)/$*
	$(if $(ECO_DESIGN_PERIOD_NS),for design in $(ECO_BUILD)/$*/design.json $(ECO_BUILD)/$*/designs/*.json; do \
	  $(PYTHON) scripts/grade_design.py --period-ns $(ECO_DESIGN_PERIOD_NS) $$design $$design || exit 1; done)

.PHONY: eco $(ECO_TARGETS)
