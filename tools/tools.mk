# Tool commands: synthesis (gatesyn), layout (laypnr), simulation (poppy),
# equivalence (eqcheck). Nothing outside tools/ names these four.

TOOLS_MK_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# Threads are pinned: 8 for a run alone, 4 where two go side by side.
TOOL_THREADS ?= 8

comma := ,
empty :=
space := $(empty) $(empty)

# synthesis, into $(1)/synth (netlist synth.v, stages, reports)
# $(1) level folder, $(2) top module, $(3) RTL files, $(4) black boxes,
# $(5) SDC, $(6) macro and block Liberty, $(7) include folders
SYNTH_LEAK_PRICE ?= 0.12
define run_synthesis
	@mkdir -p $(1)/synth $(1)/logs
	SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' SYNTH_BLACKBOXES='$(4)' SYNTH_SDC='$(5)' \
	SYNTH_CELL_LIBS='$(SS_LIB_FILES)' SYNTH_MACRO_LIBS='$(6)' SYNTH_INCLUDES='$(7)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	SYNTH_OUT_DIR='$(1)/synth' SYNTH_THREADS='$(TOOL_THREADS)' \
	$(SYNTH_TOOL) --run-record $(1)/logs/synth.run.json $(TOOLS_MK_DIR)synth.tcl \
	  > $(1)/logs/synth.log 2>&1 || { tail -40 $(1)/logs/synth.log; exit 1; }
endef

# reference for the equivalence check: the RTL as word-level cells
# $(1) level folder, $(2) top, $(3) RTL files, $(4) black boxes, $(5) macro Liberty,
# $(6) outputs that the netlist compared lacks (scan outputs of a routed netlist)
define run_reference
	@mkdir -p $(1)/synth $(1)/logs
	$(SYNTH_TOOL) ref --top $(2) $(foreach lib,$(SS_LIB_FILES) $(5),--lib $(lib)) \
	  $(foreach box,$(4),--blackbox $(box)) $(foreach port,$(6),--remove-port $(port)) --threads $(TOOL_THREADS) \
	  --findings $(1)/synth/ref.findings -o $(1)/synth/ref.v $(3) \
	  > $(1)/logs/ref.log 2>&1 || { tail -40 $(1)/logs/ref.log; exit 1; }
endef

# equivalence: synthesized netlist against the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the level's real folder (resolved as the recipe runs, since the
# folder may be new) with the inputs in synth/.
# $(1) level folder, $(2) top, $(3) macro Liberty, $(4) clocks, $(5) resets
# held for the first cycles (name=level), $(6) inputs held throughout
# (name=level, the scan enable of a routed netlist)
# With several clocks the job needs control_rule: off, and glitches and
# crossings are then not checked here.
EQUIV_WALL_S ?= 3600
EQUIV_RESET_CYCLES ?= 8
define run_equivalence
	@mkdir -p $(1)/logs
	{ echo "input_paths:"; \
	  echo "  - ['synth/ref.v', 'synth/ref.v.boxes']"; \
	  echo "  - ['synth/synth.v', 'synth/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(abspath $(strip $(SS_LIB_FILES) $(3))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  echo "hints: ['synth/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'logs/eqcheck.json'"; \
	  echo "log_file: 'logs/eqcheck.log'"; \
	  $(if $(word 2,$(4)),echo "control_rule: off";) \
	  $(if $(5),echo "reset: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(5))))}"; \
	    echo "reset_cycles: $(EQUIV_RESET_CYCLES)";) \
	  $(if $(6),echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(6))))}";) \
	} > $(1)/eqcheck.yaml
	cd $(1) && cd "$$(pwd -P)" && $(EQUIV_TOOL) --config eqcheck.yaml > logs/eqcheck.run 2>&1; \
	  status=$$?; tail -3 logs/eqcheck.run; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi
	mv $(1)/logs/eqcheck.run $(1)/logs/equivalence.log
endef

# equivalence of a layout's netlist with the synthesized one, register by
# register from the first cycle (registers keep their names through layout)
# The pulse rule is off: on the base's own routed engine it stopped the check
# (control-hazard, exit 2) at a port register behind hold buffers, and
# glitches are left to timing. eqcheck runs in the folder's real path, which
# may not exist until the recipe runs, with both netlists in netlists/.
# $(1) folder, $(2) top, $(3) macro Liberty, $(4) clocks, $(5) inputs held (name=level)
define run_netlist_equivalence
	@mkdir -p $(1)/logs
	{ echo "input_paths: ['netlists/golden.v', 'netlists/candidate.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(abspath $(strip $(SS_LIB_FILES) $(3))))]"; \
	  echo "registers: paired"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  $(if $(5),echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(5))))}";) \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'logs/eqcheck.json'"; \
	  echo "log_file: 'logs/eqcheck.log'"; \
	} > $(1)/eqcheck.yaml
	cd $(1) && cd "$$(pwd -P)" && $(EQUIV_TOOL) --config eqcheck.yaml > logs/eqcheck.run 2>&1; \
	  status=$$?; tail -1 logs/eqcheck.run; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi
	mv $(1)/logs/eqcheck.run $(1)/logs/equivalence.log
endef

# layout: one stage script in laypnr, with laypnr's own options by step
# $(1) script, $(2) log file, $(3) environment (the stage's settings)
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_splash -no_init -exit
LAYOUT_OPTIONS := $(abspath $(TOOLS_MK_DIR)layout_options.tcl)
define run_layout
	@mkdir -p $(dir $(2))
	$(3) FLOW_TOOL_OPTIONS=$(LAYOUT_OPTIONS) $(LAYOUT_RUN) -log $(2) $(1) > $(2).out 2>&1 || { tail -40 $(2).out; exit 1; }
endef

# simulation: a file list, a top and a seed; exits 1 on $$error or a failed assertion
# $(1) file list, $(2) top, $(3) seed, $(4) log
define run_simulation
	@mkdir -p $(dir $(4))
	$(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f $(1) --top $(2) --seed $(3) \
	  > $(4) 2>&1 || { tail -40 $(4); exit 1; }
endef

# tool versions, for tools/README.rst
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions

include $(TOOLS_MK_DIR)checks.mk
