# APB accesses swept across core resets at the top (make apb-crossing)

APB_CROSSING_DIR := $(BUILD_DIR)/checks/apb_crossing
APB_CROSSING_LOG := $(APB_CROSSING_DIR)/apb_crossing.log
APB_CROSSING_SEED ?= 1

apb-crossing:
	@mkdir -p $(APB_CROSSING_DIR)
	@printf '%s\n' $(TOP_FILES) $(XCHECK_MODELS) $(PROJECT_ROOT)/tests/apb_crossing/apb_crossing_tb.sv \
	  > $(APB_CROSSING_DIR)/files.f
	$(call run_simulation,$(APB_CROSSING_DIR)/files.f,apb_crossing_tb,$(APB_CROSSING_SEED),$(APB_CROSSING_LOG))
	@grep -E '^(most wait states|APB CROSSING)' $(APB_CROSSING_LOG) || true
	@if tail -n 1 $(APB_CROSSING_LOG) | grep -q '^APB CROSSING PASS: '; then \
	  echo "apb_crossing: PASS $(APB_CROSSING_LOG)"; \
	else echo "apb_crossing: FAIL $(APB_CROSSING_LOG)"; exit 1; fi

.PHONY: apb-crossing
