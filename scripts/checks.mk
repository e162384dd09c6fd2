# The project's own checks beside sign-off: scan shift through the flat netlist,
# reset from all-X, flat timing across the levels, and the layout targets.
# They read the placed outputs, or the routed ones with CHECK_STAGE=routed,
# and write only under $(BUILD_DIR)/checks.

CHECKS_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef PROJECT_ROOT
include $(CHECKS_MK_DIR)/../flow/flow.mk
endif
ifndef CHECKS_TOOLS_MK
include $(PROJECT_ROOT)/tools/checks.mk
endif

CHECKS := $(BUILD_DIR)/checks
CHECK_STAGE ?= placed
CHECK_THREADS := 4

ifeq ($(filter $(CHECK_STAGE),placed routed),)
$(error CHECK_STAGE is placed or routed, not '$(CHECK_STAGE)')
endif
ifeq ($(CHECK_STAGE),routed)
CHECK_RESULT := 6_final
else
CHECK_RESULT := 3_3_place_detail
endif
CHECK_DIR := $(CHECKS)/$(CHECK_STAGE)
FAULT_DIR := $(CHECKS)/faults

CHECK_TOP_NETLIST    ?= $(TOP)/results/$(CHECK_RESULT).v
CHECK_ENGINE_NETLIST ?= $(ENGINE)/results/$(CHECK_RESULT).v
CHECK_TOP_DEF        ?= $(TOP)/results/$(CHECK_RESULT).def
CHECK_ENGINE_DEF     ?= $(ENGINE)/results/$(CHECK_RESULT).def
CHECK_CHAINS         ?= $(TOP)/reports/scan_chains.rpt

# The checks take the layout's outputs as they find them and never ask make
# to build them, so that no run here writes into the levels' folders.
.PHONY: scan-shift xcheck flat-timing check-targets checks-faults drc-markers \
  scan-shift-fault xcheck-fault flat-timing-fault check-targets-fault drc-markers-fault

# ---------------------------------------------------------------------------
# scan shift

MACRO_MODELS := $(foreach macro,$(ENGINE_MACROS) $(TOP_MACROS),$(PROJECT_ROOT)/sim/macros/$(macro).v)
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# $(1) top netlist, $(2) output folder
scan_shift = $(PYTHON) $(PROJECT_ROOT)/scripts/scan_shift --netlist $(1) --block $(CHECK_ENGINE_NETLIST) \
  --chains $(CHECK_CHAINS) --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
  --bench $(PROJECT_ROOT)/tests/scan/scan_shift_tb.sv --simulator '$(SCAN_SIMULATOR)' --out $(2)

scan-shift:
	$(call scan_shift,$(CHECK_TOP_NETLIST),$(CHECK_DIR)/scan_shift)

# one scan input tied low halfway down a chain
scan-shift-fault:
	@mkdir -p $(FAULT_DIR)/scan_shift
	$(PYTHON) $(PROJECT_ROOT)/tests/scan/break_chain.py $(CHECK_TOP_NETLIST) $(FAULT_DIR)/scan_shift/broken.v
	@if $(call scan_shift,$(FAULT_DIR)/scan_shift/broken.v,$(FAULT_DIR)/scan_shift) > $(FAULT_DIR)/scan_shift.txt; then \
	  cat $(FAULT_DIR)/scan_shift.txt; echo "scan_shift passed a broken chain"; exit 1; fi
	@cat $(FAULT_DIR)/scan_shift.txt
	@grep -qE '^ +[0-9]+ .* FAIL ' $(FAULT_DIR)/scan_shift.txt || { echo "scan_shift failed, but on no chain"; exit 1; }

# ---------------------------------------------------------------------------
# reset from all-X

XCHECK_DIR := $(CHECKS)/xcheck
XCHECK_MODELS := $(MACRO_MODELS) $(PROJECT_ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v

# $(1) log
judge_xcheck = grep -h '^XCHECK\|outputs sampled\|^note:' $(1); \
  if grep -qx 'simulation exit 0' $(1) && grep -qx 'XCHECK PASS' $(1); then echo "xcheck: PASS $(1)"; \
  else echo "xcheck: FAIL $(1)"; false; fi

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(TOP_FILES) $(XCHECK_MODELS) $(PROJECT_ROOT)/tests/xcheck/xcheck_top_tb.sv > $(XCHECK_DIR)/top.f
	@printf '%s\n' $(ENGINE_FILES) $(XCHECK_MODELS) $(PROJECT_ROOT)/tests/xcheck/xcheck_engine_tb.sv > $(XCHECK_DIR)/engine.f
	$(call simulate_reset_check,$(XCHECK_DIR)/top.f,xcheck_top_tb,$(XCHECK_DIR)/top.log)
	$(call simulate_reset_check,$(XCHECK_DIR)/engine.f,xcheck_engine_tb,$(XCHECK_DIR)/engine.log)
	@status=0; \
	{ $(call judge_xcheck,$(XCHECK_DIR)/top.log); } || status=1; \
	{ $(call judge_xcheck,$(XCHECK_DIR)/engine.log); } || status=1; \
	exit $$status

# A reset dropped in a copy of the RTL, for each bench: the staging queue's
# count, which holds raw_tready unknown, and the engine input queue's ready.
XCHECK_FAULT := $(FAULT_DIR)/xcheck

# $(1) level (top, engine), $(2) its RTL files, $(3) the output that must be unknown
define xcheck_fault
	@rm -rf $(XCHECK_FAULT)/$(1) && mkdir -p $(XCHECK_FAULT)/$(1)
	cp -r $(PROJECT_ROOT)/rtl $(XCHECK_FAULT)/$(1)/rtl
	patch -s -p1 -d $(XCHECK_FAULT)/$(1) < $(PROJECT_ROOT)/tests/xcheck/drop_$(1)_reset.patch
	@printf '%s\n' $(patsubst rtl/%,$(XCHECK_FAULT)/$(1)/rtl/%,$(patsubst $(PROJECT_ROOT)/%,%,$(2))) \
	  $(XCHECK_MODELS) $(PROJECT_ROOT)/tests/xcheck/xcheck_$(1)_tb.sv > $(XCHECK_FAULT)/$(1)/files.f
	$(call simulate_reset_check,$(XCHECK_FAULT)/$(1)/files.f,xcheck_$(1)_tb,$(XCHECK_FAULT)/$(1).log)
	@if { $(call judge_xcheck,$(XCHECK_FAULT)/$(1).log); }; then echo "the reset check passed a dropped reset"; exit 1; fi
	@grep -q '^XCHECK FAIL $(3) ' $(XCHECK_FAULT)/$(1).log || { echo "$(3) was never unknown"; exit 1; }
endef

xcheck-fault:
	$(call xcheck_fault,top,$(TOP_FILES),raw_tready)
	$(call xcheck_fault,engine,$(ENGINE_FILES),in_ready)

# ---------------------------------------------------------------------------
# flat timing: the top's netlist with the engine's in every instance

FLAT_DIR := $(CHECK_DIR)/flat_timing
FLAT_INSTANCES := u_engine0 u_engine1 u_engine2 u_engine3
FLAT_MACRO_LIBS := $(call macro_libs,$(ENGINE_MACROS) $(TOP_MACROS))
# register skew at an engine boundary, without the derates (specification,
# Budgets; a speed grade gives its own)
FLAT_REGISTER_SKEW_PS ?= 60
FLAT_REPORTS := $(foreach session,func_SS func_FF shift_SS shift_FF,$(FLAT_DIR)/$(session).rpt)

# Routed levels bring a SPEF for each corner and a clock tree. Placed levels
# have neither: their parasitics are estimated from the placement, once for
# both corners, and the clocks are ideal.
ifeq ($(CHECK_STAGE),routed)
flat_spef = $(1)/results/6_final_$(2).spef
FLAT_PROPAGATED := 1
FLAT_ESTIMATES :=
else
flat_spef = $(FLAT_DIR)/$(notdir $(1)).spef
FLAT_PROPAGATED := 0
FLAT_ESTIMATES := $(FLAT_DIR)/lzms_engine.spef $(FLAT_DIR)/lzms_top.spef
endif

# $(1) DEF, $(2) LEF, $(3) Liberty, $(4) SPEF
define estimate_parasitics
	@mkdir -p $(dir $(4))
	ESTIMATE_LEFS='$(2)' ESTIMATE_LIBS='$(3)' ESTIMATE_DEF=$(1) ESTIMATE_SET_RC=$(SET_RC) ESTIMATE_SPEF=$(4) \
	  $(PARASITIC_ESTIMATOR) -threads $(CHECK_THREADS) -no_splash -no_init -exit \
	  $(PROJECT_ROOT)/scripts/estimate_parasitics.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# $(1) mode, $(2) corner, $(3) report, $(4) engine SPEF
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_INSTANCES='$(FLAT_INSTANCES)' \
  FLAT_LIBS='$($(2)_LIB_FILES) $(FLAT_MACRO_LIBS)' \
  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(CHECK_ENGINE_NETLIST) \
  FLAT_TOP_SPEF=$(call flat_spef,$(TOP),$(2)) FLAT_BLOCK_SPEF=$(4) \
  FLAT_SDC=$(TOP_SDC) FLAT_BLOCK_SDC=$(ENGINE_SDC) FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REPORT=$(3)

# $(1) mode, $(2) corner
flat_session = $(call run_flat_timing,$(PROJECT_ROOT)/scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log,$(call flat_env,$(1),$(2),$(FLAT_DIR)/$(1)_$(2).rpt,$(call flat_spef,$(ENGINE),$(2))))

flat-timing: TOOL_THREADS := $(CHECK_THREADS)
flat-timing:
	@rm -f $(FLAT_REPORTS)
ifneq ($(FLAT_ESTIMATES),)
	$(call estimate_parasitics,$(CHECK_ENGINE_DEF),$(TECH_LEF) $(SC_LEFS) $(ENGINE_MACRO_LEFS),$(SS_LIB_FILES) $(ENGINE_MACRO_LIBS),$(FLAT_DIR)/lzms_engine.spef)
	$(call estimate_parasitics,$(CHECK_TOP_DEF),$(TECH_LEF) $(SC_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(ENGINE_LEF),$(SS_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(ENGINE_VIEWS_DIR)/lzms_engine_SS.lib,$(FLAT_DIR)/lzms_top.spef)
endif
	$(call flat_session,func,SS)
	$(call flat_session,func,FF)
	$(call flat_session,shift,SS)
	$(call flat_session,shift,FF)
	$(PYTHON) $(PROJECT_ROOT)/scripts/flat_timing_report.py --register-skew-ps $(FLAT_REGISTER_SKEW_PS) $(FLAT_REPORTS) > $(FLAT_DIR)/summary.txt; \
	  status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# $(1) fixture, $(2) message if it passes, $(3) the reason that it must fail on
define flat_report_fault
	@if $(PYTHON) $(PROJECT_ROOT)/scripts/flat_timing_report.py $(PROJECT_ROOT)/tests/flat_timing/$(1).rpt \
	  > $(FAULT_DIR)/flat_timing/$(1).txt; then echo "$(2)"; exit 1; fi
	@cat $(FAULT_DIR)/flat_timing/$(1).txt
	@grep -qF '$(3)' $(FAULT_DIR)/flat_timing/$(1).txt || { echo "$(1) failed, but not on: $(3)"; exit 1; }
endef

# a session without the engine's SPEF, and a summary with a report missing,
# without the boundary clocks, without them free of derates, without the
# clock-gate enables' rows, or with a register skew beyond its bound
flat-timing-fault: TOOL_THREADS := $(CHECK_THREADS)
flat-timing-fault:
	@mkdir -p $(FAULT_DIR)/flat_timing
	@rm -f $(FAULT_DIR)/flat_timing/func_SS.rpt
	@if $(call flat_env,func,SS,$(FAULT_DIR)/flat_timing/func_SS.rpt,$(FAULT_DIR)/flat_timing/missing.spef) \
	  $(FLAT_TIMER_RUN) $(PROJECT_ROOT)/scripts/flat_timing.tcl \
	  > $(FAULT_DIR)/flat_timing/func_SS.out 2>&1; then echo "flat timing ran without the engine's SPEF"; exit 1; fi
	grep "cannot read $(FAULT_DIR)/flat_timing/missing.spef" $(FAULT_DIR)/flat_timing/func_SS.out
	@test ! -e $(FAULT_DIR)/flat_timing/func_SS.rpt || { echo "a failed session left a report"; exit 1; }
	@if $(PYTHON) $(PROJECT_ROOT)/scripts/flat_timing_report.py $(FAULT_DIR)/flat_timing/func_SS.rpt \
	  > $(FAULT_DIR)/flat_timing/summary.txt; then echo "the summary passed a missing report"; exit 1; fi
	@cat $(FAULT_DIR)/flat_timing/summary.txt
	$(call flat_report_fault,no_boundary,the summary passed a report without boundary clocks,no boundary)
	$(call flat_report_fault,no_nominal,the summary passed a report without the clocks free of derates,no nominal line)
	$(call flat_report_fault,no_gates,the summary passed a report without the clock-gate enables,no boundary gates lines)
	$(call flat_report_fault,skewed,the summary passed a register skew beyond its bound,register skew -74.9..17.0 ps)
	$(call flat_report_fault,no_scan_enable,the summary passed a shift session without scan_en's switching on the APB clock,no scan_enable apb_pclk line)

# ---------------------------------------------------------------------------
# SRAM paths at SS with the macros slowed as the cells are (specification,
# Speed grade g1000, SRAM paths): an analysis of the project's own, not a
# sign-off check, on the routed levels. The cells' factor from TT to SS comes
# from their Liberty, weighted by the routed engine's instances; the sessions
# report each macro type's worst setup path with the SDC's late derate, with
# the specification's 1.37 and with that factor. A negative slack here is a
# finding for the hand-off, not a failure of the target.

SRAM_DIR := $(CHECK_DIR)/sram_derate
SRAM_SPEC_FACTOR := 1.37
SRAM_FACTOR_FILE = $(SRAM_DIR)/factor.txt

# $(1) report, $(2) Liberty, $(3) netlists, $(4) design, $(5) SPEF pairs, $(6) SDC, $(7) engine SDC, $(8) macros
sram_env = SRAM_REPORT=$(1) SRAM_LIBS='$(2)' SRAM_NETLISTS='$(3)' SRAM_TOP=$(4) SRAM_SPEFS='$(5)' \
  SRAM_SDC=$(6) SRAM_BLOCK_SDC='$(7)' SRAM_MACROS='$(8)' \
  SRAM_DERATES="spec=$(SRAM_SPEC_FACTOR) cells=$$(awk '/^factor /{print $$2}' $(SRAM_FACTOR_FILE))"

sram_engine_env = $(call sram_env,$(1),$(SS_LIB_FILES) $(ENGINE_MACRO_LIBS),$(CHECK_ENGINE_NETLIST),lzms_engine,- $(2),$(ENGINE_SDC),,$(ENGINE_MACROS))

sram-derate: TOOL_THREADS := $(CHECK_THREADS)
sram-derate:
	@mkdir -p $(SRAM_DIR)
	@rm -f $(SRAM_DIR)/*.rpt $(SRAM_DIR)/factor.txt
	$(PYTHON) $(PROJECT_ROOT)/scripts/lib_factor.py --fast $(TT_LIB_FILES) --slow $(SS_LIB_FILES) \
	  --netlist $(CHECK_ENGINE_NETLIST) --out $(SRAM_DIR)/factor.txt > $(SRAM_DIR)/factor.log 2>&1 \
	  || { cat $(SRAM_DIR)/factor.log; exit 1; }
	$(call run_flat_timing,$(PROJECT_ROOT)/scripts/sram_derate.tcl,$(SRAM_DIR)/engine.log,$(call sram_engine_env,$(SRAM_DIR)/engine.rpt,$(ENGINE)/results/6_final_SS.spef))
	$(call run_flat_timing,$(PROJECT_ROOT)/scripts/sram_derate.tcl,$(SRAM_DIR)/top.log,$(call sram_env,$(SRAM_DIR)/top.rpt,$(SS_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(ENGINE_VIEWS_DIR)/lzms_engine_SS.lib,$(CHECK_TOP_NETLIST),lzms_top,- $(TOP)/results/6_final_SS.spef,$(TOP_SDC),,$(TOP_MACROS)))
	$(call run_flat_timing,$(PROJECT_ROOT)/scripts/sram_derate.tcl,$(SRAM_DIR)/flat.log,$(call sram_env,$(SRAM_DIR)/flat.rpt,$(SS_LIB_FILES) $(FLAT_MACRO_LIBS),$(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST),lzms_top,- $(TOP)/results/6_final_SS.spef $(foreach instance,$(FLAT_INSTANCES),$(instance) $(ENGINE)/results/6_final_SS.spef),$(TOP_SDC),$(ENGINE_SDC),$(ENGINE_MACROS) $(TOP_MACROS)))
	@cat $(SRAM_DIR)/factor.txt $(SRAM_DIR)/engine.rpt $(SRAM_DIR)/top.rpt $(SRAM_DIR)/flat.rpt > $(SRAM_DIR)/summary.txt
	@cat $(SRAM_DIR)/summary.txt

# The analysis stops, leaving no report, on a macro type without an instance
# and on a missing SPEF; the factor stops on a netlist without a timed cell.
sram-derate-fault: TOOL_THREADS := $(CHECK_THREADS)
sram-derate-fault: SRAM_FACTOR_FILE = $(FAULT_DIR)/sram_derate/factor.txt
sram-derate-fault:
	@mkdir -p $(FAULT_DIR)/sram_derate
	@printf 'factor 1.4\n' > $(FAULT_DIR)/sram_derate/factor.txt
	@rm -f $(FAULT_DIR)/sram_derate/*.rpt
	@if $(call sram_engine_env,$(FAULT_DIR)/sram_derate/absent.rpt,$(ENGINE)/results/6_final_SS.spef) SRAM_MACROS=fakeram_absent \
	  $(FLAT_TIMER_RUN) $(PROJECT_ROOT)/scripts/sram_derate.tcl > $(FAULT_DIR)/sram_derate/absent.out 2>&1; \
	  then echo "sram derate ran with a macro type that has no instance"; exit 1; fi
	grep "no instance of fakeram_absent" $(FAULT_DIR)/sram_derate/absent.out
	@if $(call sram_engine_env,$(FAULT_DIR)/sram_derate/missing.rpt,$(FAULT_DIR)/sram_derate/missing.spef) \
	  $(FLAT_TIMER_RUN) $(PROJECT_ROOT)/scripts/sram_derate.tcl > $(FAULT_DIR)/sram_derate/missing.out 2>&1; \
	  then echo "sram derate ran without the engine's SPEF"; exit 1; fi
	grep "cannot read $(FAULT_DIR)/sram_derate/missing.spef" $(FAULT_DIR)/sram_derate/missing.out
	@test ! -e $(FAULT_DIR)/sram_derate/absent.rpt -a ! -e $(FAULT_DIR)/sram_derate/missing.rpt \
	  || { echo "a failed session left a report"; exit 1; }
	@if $(PYTHON) $(PROJECT_ROOT)/scripts/lib_factor.py --fast $(TT_LIB_FILES) --slow $(SS_LIB_FILES) --netlist $(ENGINE_SDC) \
	  --out $(FAULT_DIR)/sram_derate/untimed.txt > $(FAULT_DIR)/sram_derate/untimed.out 2>&1; \
	  then echo "the factor was weighted by a file without any timed cell"; exit 1; fi
	grep "has a delay table at both corners" $(FAULT_DIR)/sram_derate/untimed.out

.PHONY: sram-derate sram-derate-fault

# ---------------------------------------------------------------------------
# layout targets

TARGET_LEFS := $(TECH_LEF) $(SC_LEFS) $(call macro_lefs,$(ENGINE_MACROS) $(TOP_MACROS)) $(ENGINE_LEF)
SIGNOFF_REPORTS ?= $(BUILD_DIR)/signoff
ENGINE_SIGNOFF_REPORT ?= $(SIGNOFF_REPORTS)/lzms_engine/report.json
TOP_SIGNOFF_REPORT ?= $(SIGNOFF_REPORTS)/lzms_top/report.json
# the limits that the targets are judged by; a speed grade gives its own
ENGINE_LIMITS ?= $(PROJECT_ROOT)/signoff/lzms_engine.limits.toml
TOP_LIMITS ?= $(PROJECT_ROOT)/signoff/lzms_top.limits.toml

# $(1) engine DEF, $(2) top DEF, $(3) engine sign-off report, $(4) top sign-off report
check_targets = $(PYTHON) $(PROJECT_ROOT)/scripts/check_targets.py --stage $(CHECK_STAGE) \
  --engine-def $(1) --top-def $(2) --lef $(TARGET_LEFS) --engine-settings $(ENGINE_CFG) \
  --engine-report $(3) --top-report $(4) \
  --engine-limits $(ENGINE_LIMITS) --top-limits $(TOP_LIMITS)

check-targets:
	@mkdir -p $(CHECK_DIR)
	@$(call check_targets,$(CHECK_ENGINE_DEF),$(CHECK_TOP_DEF),$(ENGINE_SIGNOFF_REPORT),$(TOP_SIGNOFF_REPORT)) \
	  > $(CHECK_DIR)/check_targets.txt; status=$$?; cat $(CHECK_DIR)/check_targets.txt; exit $$status

# one bad input for each target, each of which must fail its own item
TARGETS_FAULT := $(FAULT_DIR)/targets
check-targets-fault:
	@mkdir -p $(TARGETS_FAULT)
	$(PYTHON) $(PROJECT_ROOT)/tests/targets/make_bad_inputs.py $(CHECK_ENGINE_DEF) $(CHECK_TOP_DEF) $(TARGETS_FAULT) \
	  > $(TARGETS_FAULT)/cases.txt
	@status=0; cases=0; \
	while read name target; do \
	  cases=$$((cases + 1)); \
	  engine_def=$(CHECK_ENGINE_DEF); top_def=$(CHECK_TOP_DEF); \
	  engine_report=$(ENGINE_SIGNOFF_REPORT); top_report=$(TOP_SIGNOFF_REPORT); \
	  case $$name in \
	    engine_*) engine_def=$(TARGETS_FAULT)/$$name.def ;; \
	    top_*) top_def=$(TARGETS_FAULT)/$$name.def ;; \
	    ir_*) engine_report=$(TARGETS_FAULT)/ir_engine.json; top_report=$(TARGETS_FAULT)/ir_top.json ;; \
	  esac; \
	  if $(call check_targets,$$engine_def,$$top_def,$$engine_report,$$top_report) > $(TARGETS_FAULT)/$$name.txt; then \
	    echo "$$name: check_targets passed"; status=1; \
	  elif line=$$(grep -m 1 "^FAIL $$target:" $(TARGETS_FAULT)/$$name.txt); then echo "$$name: $$line"; \
	  else echo "$$name: $$target did not fail"; status=1; fi; \
	done < $(TARGETS_FAULT)/cases.txt; \
	test $$cases -ge 8 || { echo "only $$cases bad inputs"; status=1; }; \
	exit $$status

# The top's sign-off run takes only the top's own macros as black boxes, so
# M4.W.3 reports shapes inside the SRAMs of the engines, which the engine's run
# takes as black boxes and judges by their LEF pins (signoff/pending, tool:
# row). This check stands in for that rule at the top: every marker must lie
# inside an M4 pin shape of one of those SRAMs, as placed in the engine and the
# engine in the top. The markers carry no layer, so M4 is the rule's own.
# With no marker of the rule at all, it passes only if the top's report has a
# drc section whose deck ran and does not fail the rule.
DRC_RULE := M4.W.3
DRC_REPORT := $(TOP_SIGNOFF_REPORT)

# $(1) markers, $(2) sign-off report
drc_markers = $(PYTHON) $(PROJECT_ROOT)/scripts/drc_markers.py --violations $(1) --report $(2) \
  --rule $(DRC_RULE) --layer $(firstword $(subst ., ,$(DRC_RULE))) \
  --top-def $(CHECK_TOP_DEF) --block-def $(CHECK_ENGINE_DEF) --block-master lzms_engine \
  --macros $(ENGINE_MACROS) --lef $(call macro_lefs,$(ENGINE_MACROS)) $(ENGINE_LEF)

drc-markers:
	@mkdir -p $(CHECK_DIR)
	@$(call drc_markers,$(dir $(DRC_REPORT))drc/violations.txt,$(DRC_REPORT)) > $(CHECK_DIR)/drc_markers.txt; \
	  status=$$?; cat $(CHECK_DIR)/drc_markers.txt; exit $$status

# Bad inputs, each of which must fail for its own reason: a marker in the top's
# logic strip, one inside a window macro of u_engine0 but off its pins (placed
# from the layouts by tests/drc/place_off_pins.py), and no marker at all, once
# with a report that fails the rule and once with a report that has no drc
# section.
DRC_FAULT := $(FAULT_DIR)/drc_markers
DRC_FIXTURES := $(PROJECT_ROOT)/tests/drc

# $(1) case, $(2) markers, $(3) report, $(4) expected text
define drc_markers_fault
	@if $(call drc_markers,$(2),$(3)) > $(DRC_FAULT)/$(1).txt; then \
	  cat $(DRC_FAULT)/$(1).txt; echo "drc_markers passed $(1)"; exit 1; fi
	@cat $(DRC_FAULT)/$(1).txt
	@grep -qF '$(4)' $(DRC_FAULT)/$(1).txt || { echo "drc_markers failed $(1), but not on: $(4)"; exit 1; }
endef

drc-markers-fault:
	@mkdir -p $(DRC_FAULT)
	$(PYTHON) $(DRC_FIXTURES)/place_off_pins.py --top-def $(CHECK_TOP_DEF) --block-def $(CHECK_ENGINE_DEF) \
	  --block u_engine0 --macro u_window.u_copy2_bank1.u_macro --rule $(DRC_RULE) \
	  --layer $(firstword $(subst ., ,$(DRC_RULE))) --lef $(call macro_lefs,$(ENGINE_MACROS)) $(ENGINE_LEF) \
	  --out $(DRC_FAULT)/off_pins.markers
	$(call drc_markers_fault,outside,$(DRC_FIXTURES)/outside.txt,$(DRC_FIXTURES)/rule_fails.json,50.096 outside every macro footprint)
	$(call drc_markers_fault,off_pins,$(DRC_FAULT)/off_pins.markers,$(DRC_FIXTURES)/rule_fails.json,in the footprint of u_engine0/u_window.u_copy2_bank1.u_macro)
	$(call drc_markers_fault,no_markers,$(DRC_FIXTURES)/no_markers.txt,$(DRC_FIXTURES)/rule_fails.json,lists no marker of it)
	$(call drc_markers_fault,no_section,$(DRC_FIXTURES)/no_markers.txt,$(DRC_FIXTURES)/no_drc_section.json,no drc section)

# ---------------------------------------------------------------------------
# pins of a speed grade: every signal pin on the layer, shape and place that
# its pin file gives (release 1.0's), at both levels

.PHONY: pins pins-fault

pins:
	@mkdir -p $(CHECK_DIR)
	@test -n "$(ENGINE_PIN_FILE)" -a -n "$(TOP_PIN_FILE)" || { echo "pins: FAIL no pin file given"; exit 1; }
	@{ $(PYTHON) $(PROJECT_ROOT)/scripts/pins.py compare --pins $(ENGINE_PIN_FILE) --def $(CHECK_ENGINE_DEF); e=$$?; \
	   $(PYTHON) $(PROJECT_ROOT)/scripts/pins.py compare --pins $(TOP_PIN_FILE) --def $(CHECK_TOP_DEF); t=$$?; \
	   [ $$e = 0 ] && [ $$t = 0 ]; } > $(CHECK_DIR)/pins.txt; status=$$?; grep '^pins:\|^FAIL' $(CHECK_DIR)/pins.txt | head -20; exit $$status

# the top's DEF with rst_n moved 0.144 um along the north edge
pins-fault:
	@mkdir -p $(FAULT_DIR)/pins
	$(PYTHON) $(PROJECT_ROOT)/tests/pins/shift_pin.py $(CHECK_TOP_DEF) $(FAULT_DIR)/pins/moved.def rst_n 144 0
	@if $(PYTHON) $(PROJECT_ROOT)/scripts/pins.py compare --pins $(TOP_PIN_FILE) --def $(FAULT_DIR)/pins/moved.def \
	  > $(FAULT_DIR)/pins/moved.txt; then cat $(FAULT_DIR)/pins/moved.txt; echo "pins passed a moved pin"; exit 1; fi
	@grep '^FAIL rst_n: ' $(FAULT_DIR)/pins/moved.txt || { cat $(FAULT_DIR)/pins/moved.txt; echo "pins failed, but not on rst_n"; exit 1; }
	@tail -1 $(FAULT_DIR)/pins/moved.txt
	@rm -f $(FAULT_DIR)/pins/moved.def

checks-faults: scan-shift-fault xcheck-fault flat-timing-fault check-targets-fault drc-markers-fault

# ---------------------------------------------------------------------------
# revisions after netlist freeze

# A revision's checks run in a sub-make that takes the revision's routed engine
# (netlist, DEF, SPEF, views) in place of the base's, and its RTL at both
# levels. The top's netlist, layout and parasitics stay the base's. Results go
# to $(BUILD_DIR)/eco/REV/checks. The sub-make reads this file alone, without
# the ECO rules, so that no layout stage of the revision can be started from it.
CHECK_REVISIONS := margin blockrep
# A speed grade adds the pins' check and its fault (REVISION_GRADE_CHECKS),
# and its sign-off configurations carry the grade's name (SIGNOFF_GRADE,
# as -g1000); release 1.0 leaves both empty.
REVISION_GRADE_CHECKS ?=
SIGNOFF_GRADE ?=
REVISION_CHECKS := eco-chains scan-shift xcheck flat-timing check-targets drc-markers frozen-macros frozen-top \
  eco-chains-fault frozen-macros-fault frozen-top-fault $(REVISION_GRADE_CHECKS)
BASE_ENGINE := $(BUILD_DIR)/lzms_engine

# $(1) revision
revision_make = $(MAKE) --no-print-directory -f $(CHECKS_MK_DIR)/checks.mk SHELL=$(SHELL) REVISION=$(1) CHECK_STAGE=routed \
  ENGINE=$(BUILD_DIR)/eco/$(1)/lzms_engine CHECKS=$(BUILD_DIR)/eco/$(1)/checks \
  ENGINE_JSON=$(BUILD_DIR)/eco/$(1)/designs/lzms_engine.json TOP_JSON=$(BUILD_DIR)/eco/$(1)/design.json \
  CHECK_CHAINS=$(BUILD_DIR)/eco/$(1)/checks/routed/scan_chains.rpt \
  ENGINE_SIGNOFF_REPORT=$(SIGNOFF_REPORTS)/lzms_engine$(SIGNOFF_GRADE)-$(1)/report.json \
  TOP_SIGNOFF_REPORT=$(SIGNOFF_REPORTS)/lzms_top$(SIGNOFF_GRADE)-$(1)/report.json

# one check on a revision, as CHECK-REV (scan-shift-blockrep)
revision_of = $(lastword $(subst -, ,$(1)))
# analyses that are no check of the revision's: run on their own
REVISION_ANALYSES := sram-derate sram-derate-fault
REVISION_TARGETS := $(foreach check,$(REVISION_CHECKS) $(REVISION_ANALYSES),$(addprefix $(check)-,$(CHECK_REVISIONS)))

$(REVISION_TARGETS):
	$(call revision_make,$(call revision_of,$@)) $(patsubst %-$(call revision_of,$@),%,$@)

# every check on a revision, each with its own log, and a line for each
REVISION_VERDICTS := '^(FAIL |(eco_chains|scan_shift|xcheck|flat_timing|check_targets|drc_markers|frozen_macros|frozen_top|pins): )'

$(addprefix checks-revision-,$(CHECK_REVISIONS)): checks-revision-%:
	@mkdir -p $(BUILD_DIR)/eco/$*/checks/logs
	@status=0; for check in $(REVISION_CHECKS); do \
	  log=$(BUILD_DIR)/eco/$*/checks/logs/$$check.log; \
	  $(call revision_make,$*) $$check > $$log 2>&1; code=$$?; \
	  case $$check:$$code in \
	    *-fault:0) verdict="failed on every bad input, as it must" ;; \
	    *) verdict=$$(grep -h -E $(REVISION_VERDICTS) $$log | tr '\n' ' ') ;; \
	  esac; \
	  printf '%-20s exit %-3s %s\n' $$check $$code "$${verdict:-see $$log}"; [ $$code = 0 ] || status=1; \
	done; exit $$status

.PHONY: $(REVISION_TARGETS) $(addprefix checks-revision-,$(CHECK_REVISIONS)) eco-chains-fault

# The top chains pass through the engines' chains, so a revision's top report
# is the base top's with each engine chain's new length, placed along the
# chains as the top's netlist connects them.
ECO_CHAINS_FIXTURES := $(PROJECT_ROOT)/tests/eco/chains

# $(1) top report, $(2) base engine report, $(3) revision engine report, $(4) top netlist, $(5) engine netlist, $(6) output
eco_chains = $(PYTHON) $(PROJECT_ROOT)/scripts/eco_chains.py --top-chains $(1) --base-block-chains $(2) \
  --block-chains $(3) --netlist $(4) --block-netlist $(5) --block-master lzms_engine --out $(6)

# $(1) top report, $(2) revision engine report, $(3) output, all of the fixture
fixture_chains = $(call eco_chains,$(ECO_CHAINS_FIXTURES)/$(1),$(ECO_CHAINS_FIXTURES)/engine_base.rpt,$(ECO_CHAINS_FIXTURES)/$(2),$(ECO_CHAINS_FIXTURES)/top.v,$(ECO_CHAINS_FIXTURES)/block.v,$(FAULT_DIR)/eco_chains/$(3))

# $(1) case, $(2) top report, $(3) revision engine report, $(4) the reason that it must fail on
define eco_chains_fault
	@if $(call fixture_chains,$(2),$(3),$(1).rpt) > $(FAULT_DIR)/eco_chains/$(1).txt; then \
	  cat $(FAULT_DIR)/eco_chains/$(1).txt; echo "eco_chains passed $(1)"; exit 1; fi
	@cat $(FAULT_DIR)/eco_chains/$(1).txt
	@grep -qF '$(4)' $(FAULT_DIR)/eco_chains/$(1).txt || { echo "eco_chains failed $(1), but not on: $(4)"; exit 1; }
	@test ! -e $(FAULT_DIR)/eco_chains/$(1).rpt || { echo "eco_chains left a report after failing $(1)"; exit 1; }
endef

# the fixture against its expected report, then a top chain one flop longer
# than its netlist and an unparsed engine report
eco-chains-fault:
	@mkdir -p $(FAULT_DIR)/eco_chains
	$(call fixture_chains,top.rpt,engine_revision.rpt,good.rpt)
	diff $(ECO_CHAINS_FIXTURES)/revision_expected.rpt $(FAULT_DIR)/eco_chains/good.rpt
	$(call eco_chains_fault,miscounted,top_miscounted.rpt,engine_revision.rpt,top chain 0: the report gives 7 flops)
	$(call eco_chains_fault,unparsed,top.rpt,engine_unparsed.rpt,unparsed line: 1 six)

ifdef REVISION

ifneq ($(CHECK_STAGE),routed)
$(error revision $(REVISION) has a routed stage only)
endif

.PHONY: eco-chains revision-sources frozen-macros frozen-macros-fault frozen-top frozen-top-fault

eco-chains:
	@mkdir -p $(dir $(CHECK_CHAINS))
	$(call eco_chains,$(TOP)/reports/scan_chains.rpt,$(BASE_ENGINE)/reports/scan_chains.rpt,$(ENGINE)/reports/scan_chains.rpt,$(CHECK_TOP_NETLIST),$(CHECK_ENGINE_NETLIST),$(CHECK_CHAINS))

scan-shift: eco-chains

# Without its design file the RTL would be taken from rtl/, the base's.
revision-sources:
	@for design in $(ENGINE_JSON) $(TOP_JSON); do \
	  test -f $$design || { echo "xcheck: FAIL no $$design (make eco-$(REVISION) writes it)"; exit 1; }; done

xcheck: revision-sources

# the engine's macros where the base's routed engine has them
FROZEN_BASE_DEF := $(BASE_ENGINE)/results/6_final.def
FROZEN_FAULT_MACRO := u_window.u_copy0_bank0.u_macro

# $(1) revision DEF
frozen_macros = $(PYTHON) $(PROJECT_ROOT)/scripts/frozen_macros.py --base $(FROZEN_BASE_DEF) --revision $(1) \
  --masters $(ENGINE_MACROS)

frozen-macros:
	@mkdir -p $(CHECK_DIR)
	@$(call frozen_macros,$(CHECK_ENGINE_DEF)) > $(CHECK_DIR)/frozen_macros.txt; \
	  status=$$?; cat $(CHECK_DIR)/frozen_macros.txt; exit $$status

# one window macro moved 1 um east in a copy of the revision's DEF
frozen-macros-fault:
	@mkdir -p $(FAULT_DIR)/frozen_macros
	$(PYTHON) $(PROJECT_ROOT)/tests/eco/move_macro.py $(CHECK_ENGINE_DEF) $(FAULT_DIR)/frozen_macros/moved.def \
	  --instance $(FROZEN_FAULT_MACRO) --dx 1000
	@if $(call frozen_macros,$(FAULT_DIR)/frozen_macros/moved.def) > $(FAULT_DIR)/frozen_macros/moved.txt; then \
	  cat $(FAULT_DIR)/frozen_macros/moved.txt; echo "frozen_macros passed a moved macro"; exit 1; fi
	@cat $(FAULT_DIR)/frozen_macros/moved.txt
	@grep -q '^  $(FROZEN_FAULT_MACRO): ' $(FAULT_DIR)/frozen_macros/moved.txt \
	  || { echo "frozen_macros failed, but not on $(FROZEN_FAULT_MACRO)"; exit 1; }
	@rm -f $(FAULT_DIR)/frozen_macros/moved.def

endif

ifdef REVISION

# The revision keeps the base's routed top, and the sign-off command refuses a
# [frozen] start that equals the final layout (signoff/pending, tool: row).
# This check stands in: the revision's copies of the top's DEF and netlist are
# byte for byte the base's.
FROZEN_TOP_FILES := 6_final.def 6_final.v
REVISION_TOP := $(BUILD_DIR)/eco/$(REVISION)/lzms_top

# $(1) the revision's results folder
frozen_top = status=0; for file in $(FROZEN_TOP_FILES); do \
  if cmp -s $(TOP)/results/$$file $(1)/$$file; then echo "  $$file: the base's"; \
  else echo "  $$file: differs from the base's, or is missing"; status=1; fi; done; \
  if [ $$status = 0 ]; then echo "frozen_top: PASS"; else echo "frozen_top: FAIL"; fi; exit $$status

frozen-top:
	@$(call frozen_top,$(REVISION_TOP)/results)

# a copy of the revision's top DEF with one component moved must fail it
frozen-top-fault:
	@mkdir -p $(FAULT_DIR)/frozen_top
	cp $(REVISION_TOP)/results/6_final.v $(FAULT_DIR)/frozen_top/6_final.v
	$(PYTHON) $(PROJECT_ROOT)/tests/eco/move_macro.py $(REVISION_TOP)/results/6_final.def \
	  $(FAULT_DIR)/frozen_top/6_final.def --instance u_engine0 --dx 1000
	@if ( $(call frozen_top,$(FAULT_DIR)/frozen_top) ) > $(FAULT_DIR)/frozen_top/moved.txt; then \
	  cat $(FAULT_DIR)/frozen_top/moved.txt; echo "frozen_top passed a moved engine"; exit 1; fi
	@cat $(FAULT_DIR)/frozen_top/moved.txt
	@grep -q '6_final.def: differs' $(FAULT_DIR)/frozen_top/moved.txt || { echo "frozen_top failed, but not on the DEF"; exit 1; }

endif
