# Layout flow: make targets by level and stage
# A stage is redone when the content of its inputs or of its settings changes:
# each stage has a stamp of their hashes, which is rewritten only when it differs.

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := .
endif

include $(FLOW_DIR)/platform.mk
ifndef TOOLS_MK_DIR
include $(PROJECT_ROOT)/tools/tools.mk
endif

BUILD_DIR ?= build
PYTHON ?= python3
# a stage that fails leaves no result behind
.DELETE_ON_ERROR:
OPENROAD ?= openroad

# hash stamp: $(1) stamp, $(2) files, $(3) settings file, $(4) its sections,
# $(5) further words (views, cell lists)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && \
	   awk -v sections=' $(4) ' '/^\[/ { keep = index(sections, " " substr($$0, 2, length($$0) - 2) " ") > 0; next } keep' $(3) && \
	   printf '%s\n' '$(5)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# RTL files from a design description, or the folders until it exists
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(wildcard $(2)))
design_includes = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(1)))

# environment of one layout stage
# $(1) level folder, $(2) top, $(3) settings, $(4) netlist, $(5) SDC, $(6) further LEF, $(7) further Liberty
layout_env = FLOW_RESULTS=$(1)/results FLOW_REPORTS=$(1)/reports FLOW_TOP=$(2) \
  FLOW_CONFIG=$(3) FLOW_NETLIST=$(4) FLOW_SDC=$(5) \
  FLOW_TECH_LEF='$(TECH_LEF)' FLOW_LEFS='$(SC_LEFS) $(6)' FLOW_LIBS='$(SS_LIB_FILES) $(7)' \
  FLOW_DONT_USE='$(DONT_USE_CELLS)' FLOW_SITE=$(SITE) FLOW_TAP_CELL=$(TAP_CELL) \
  FLOW_MAKE_TRACKS=$(MAKE_TRACKS) FLOW_SET_RC=$(SET_RC)

# picture of a stage's DEF, drawn by OpenROAD offscreen
# $(1) DEF, $(2) PNG, $(3) further LEF, $(4) microns per pixel
define draw_picture
	QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF='$(TECH_LEF)' FLOW_LEFS='$(SC_LEFS) $(3)' \
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(4) \
	$(OPENROAD) -threads $(TOOL_THREADS) -no_init -exit $(FLOW_DIR)/picture.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# lzms_engine

ENGINE     := $(BUILD_DIR)/lzms_engine
ENGINE_CFG := $(FLOW_DIR)/lzms_engine.cfg
ENGINE_SDC := $(PROJECT_ROOT)/constraints/lzms_engine.sdc
ENGINE_JSON ?= $(PROJECT_ROOT)/designs/lzms_engine.json
ENGINE_FILES ?= $(call design_files,$(ENGINE_JSON),$(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/engine/*.sv)
ENGINE_INCLUDES ?= $(call design_includes,$(ENGINE_JSON))
ENGINE_MACRO_LIBS := $(call macro_libs,$(ENGINE_MACROS))
ENGINE_MACRO_LEFS := $(call macro_lefs,$(ENGINE_MACROS))
ENGINE_NETLIST := $(ENGINE)/synth/synth.v
ENGINE_ENV = $(call layout_env,$(ENGINE),lzms_engine,$(ENGINE_CFG),$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_MACRO_LEFS),$(ENGINE_MACRO_LIBS))
ENGINE_VIEWS = $(SS_LIB_FILES) $(ENGINE_MACRO_LIBS) $(SC_LEFS) $(ENGINE_MACRO_LEFS) $(DONT_USE_CELLS)

$(ENGINE)/stamps/1_synth.sha: FORCE
	$(call content_stamp,$@,$(ENGINE_FILES) $(ENGINE_SDC) $(PROJECT_ROOT)/tools/synth.tcl,$(ENGINE_CFG),,$(SS_LIB_FILES) $(ENGINE_MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE) $(ENGINE_INCLUDES))

$(ENGINE_NETLIST): $(ENGINE)/stamps/1_synth.sha
	$(call run_synthesis,$(ENGINE),lzms_engine,$(ENGINE_FILES),,$(ENGINE_SDC),$(ENGINE_MACRO_LIBS),$(ENGINE_INCLUDES))

$(ENGINE)/synth/ref.v: $(ENGINE)/stamps/1_synth.sha
	$(call run_reference,$(ENGINE),lzms_engine,$(ENGINE_FILES),,$(ENGINE_MACRO_LIBS))

$(ENGINE)/logs/equivalence.log: $(ENGINE_NETLIST) $(ENGINE)/synth/ref.v
	$(call run_equivalence,$(ENGINE),lzms_engine,$(ENGINE_MACRO_LIBS),clk)

ENGINE_STAGE_SCRIPTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/scan.tcl $(ENGINE_SDC)

$(ENGINE)/stamps/2_floorplan.sha: $(ENGINE_NETLIST) FORCE
	$(call content_stamp,$@,$< $(ENGINE_STAGE_SCRIPTS) $(FLOW_DIR)/lzms_engine_floorplan.tcl $(FLOW_DIR)/lzms_engine_grid.tcl,$(ENGINE_CFG),floorplan grid scan,$(ENGINE_VIEWS))

$(ENGINE)/results/2_floorplan.odb: $(ENGINE)/stamps/2_floorplan.sha
	$(call run_layout,$(FLOW_DIR)/lzms_engine_floorplan.tcl,$(ENGINE)/logs/2_floorplan.log,$(ENGINE_ENV))

$(ENGINE)/stamps/3_1_place_global.sha: $(ENGINE)/results/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< $(ENGINE_STAGE_SCRIPTS) $(FLOW_DIR)/place_global.tcl,$(ENGINE_CFG),scan place,$(ENGINE_VIEWS))

$(ENGINE)/results/3_1_place_global.odb: $(ENGINE)/stamps/3_1_place_global.sha
	$(call run_layout,$(FLOW_DIR)/place_global.tcl,$(ENGINE)/logs/3_1_place_global.log,$(ENGINE_ENV))

$(ENGINE)/stamps/3_2_resize.sha: $(ENGINE)/results/3_1_place_global.odb FORCE
	$(call content_stamp,$@,$< $(ENGINE_STAGE_SCRIPTS) $(FLOW_DIR)/place_resize.tcl,$(ENGINE_CFG),place,$(ENGINE_VIEWS))

$(ENGINE)/results/3_2_resize.odb: $(ENGINE)/stamps/3_2_resize.sha
	$(call run_layout,$(FLOW_DIR)/place_resize.tcl,$(ENGINE)/logs/3_2_resize.log,$(ENGINE_ENV))

$(ENGINE)/stamps/3_3_place_detail.sha: $(ENGINE)/results/3_2_resize.odb FORCE
	$(call content_stamp,$@,$< $(ENGINE_STAGE_SCRIPTS) $(FLOW_DIR)/place_detail.tcl,$(ENGINE_CFG),place,$(ENGINE_VIEWS))

$(ENGINE)/results/3_3_place_detail.odb: $(ENGINE)/stamps/3_3_place_detail.sha
	$(call run_layout,$(FLOW_DIR)/place_detail.tcl,$(ENGINE)/logs/3_3_place_detail.log,$(ENGINE_ENV))

$(ENGINE)/reports/check_floorplan.txt: $(ENGINE)/results/3_3_place_detail.odb $(PROJECT_ROOT)/scripts/check_floorplan.py $(ENGINE_CFG)
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --settings $(ENGINE_CFG) \
	  --limits $(PROJECT_ROOT)/signoff/lzms_engine.limits.toml --def $(ENGINE)/results/3_3_place_detail.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(ENGINE_MACRO_LEFS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# views for the top: the LEF with the slow corner's session, Liberty by corner
ENGINE_VIEWS_DIR := $(ENGINE)/views
ENGINE_VIEW_CORNERS := SS FF TT
ENGINE_VIEW_LIBS := $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_VIEWS_DIR)/lzms_engine_$(corner).lib)
ENGINE_LEF := $(ENGINE_VIEWS_DIR)/lzms_engine.lef

$(ENGINE_VIEWS_DIR)/lzms_engine_%.lib: $(ENGINE)/results/3_3_place_detail.odb $(FLOW_DIR)/abstract.tcl
	$(call run_layout,$(FLOW_DIR)/abstract.tcl,$(ENGINE)/logs/4_views_$*.log,$(call layout_env,$(ENGINE),lzms_engine,$(ENGINE_CFG),$(ENGINE_NETLIST),$(ENGINE_SDC),$(ENGINE_MACRO_LEFS),$(ENGINE_MACRO_LIBS)) \
	  FLOW_LIBS='$($*_LIB_FILES) $(ENGINE_MACRO_LIBS)' FLOW_VIEW_CORNER=$* FLOW_VIEW_STAGE=3_3_place_detail \
	  FLOW_VIEWS=$(ENGINE_VIEWS_DIR) FLOW_VIEW_LEF=$(if $(filter SS,$*),1,0))

$(ENGINE_LEF): $(ENGINE_VIEWS_DIR)/lzms_engine_SS.lib

# The check must fail on a DEF with one pin moved to the north edge.
$(ENGINE)/reports/check_floorplan_fault.txt: $(ENGINE)/results/3_3_place_detail.odb $(PROJECT_ROOT)/scripts/check_floorplan.py $(PROJECT_ROOT)/tests/floorplan/move_pin_north.py
	$(PYTHON) $(PROJECT_ROOT)/tests/floorplan/move_pin_north.py $(ENGINE)/results/3_3_place_detail.def $(ENGINE)/reports/pin_north.def
	if $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --settings $(ENGINE_CFG) \
	  --limits $(PROJECT_ROOT)/signoff/lzms_engine.limits.toml --def $(ENGINE)/reports/pin_north.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(ENGINE_MACRO_LEFS) > $@.new; then \
	  echo "check_floorplan passed a DEF with a pin on the north edge"; exit 1; fi
	grep "^FAIL pins" $@.new
	@mv $@.new $@

$(ENGINE)/reports/2_floorplan.png: $(ENGINE)/results/2_floorplan.odb $(FLOW_DIR)/picture.tcl
	$(call draw_picture,$(ENGINE)/results/2_floorplan.def,$@,$(ENGINE_MACRO_LEFS),0.2)

$(ENGINE)/reports/3_3_place_detail.png: $(ENGINE)/results/3_3_place_detail.odb $(FLOW_DIR)/picture.tcl
	$(call draw_picture,$(ENGINE)/results/3_3_place_detail.def,$@,$(ENGINE_MACRO_LEFS),0.2)

engine-synth: $(ENGINE_NETLIST)
engine-equivalence: $(ENGINE)/logs/equivalence.log
engine-floorplan: $(ENGINE)/results/2_floorplan.odb
engine-place-global: $(ENGINE)/results/3_1_place_global.odb
engine-resize: $(ENGINE)/results/3_2_resize.odb
engine-place: $(ENGINE)/results/3_3_place_detail.odb
engine-check-floorplan: $(ENGINE)/reports/check_floorplan.txt
engine-check-floorplan-fault: $(ENGINE)/reports/check_floorplan_fault.txt
engine-views: $(ENGINE_LEF) $(ENGINE_VIEW_LIBS)
engine-pictures: $(ENGINE)/reports/2_floorplan.png $(ENGINE)/reports/3_3_place_detail.png

.PHONY: FORCE engine-synth engine-equivalence engine-floorplan engine-place-global engine-resize engine-place engine-check-floorplan engine-check-floorplan-fault engine-views engine-pictures
FORCE:

# ---------------------------------------------------------------------------
# lzms_top, with the engine as a hardened block by its views

TOP     := $(BUILD_DIR)/lzms_top
TOP_CFG := $(FLOW_DIR)/lzms_top.cfg
TOP_SDC := $(PROJECT_ROOT)/constraints/lzms_top.sdc
TOP_JSON ?= $(PROJECT_ROOT)/design.json
TOP_FILES ?= $(call design_files,$(TOP_JSON),$(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/engine/*.sv $(PROJECT_ROOT)/rtl/top/*.sv)
TOP_INCLUDES ?= $(call design_includes,$(TOP_JSON))
TOP_MACRO_LIBS := $(call macro_libs,$(TOP_MACROS)) $(ENGINE_VIEWS_DIR)/lzms_engine_SS.lib
TOP_MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(ENGINE_LEF)
TOP_NETLIST := $(TOP)/synth/synth.v
TOP_ENV = $(call layout_env,$(TOP),lzms_top,$(TOP_CFG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS))
TOP_VIEWS = $(SS_LIB_FILES) $(SC_LEFS) $(DONT_USE_CELLS)
TOP_STAGE_SCRIPTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/scan.tcl $(TOP_SDC)

$(TOP)/stamps/1_synth.sha: $(ENGINE_VIEWS_DIR)/lzms_engine_SS.lib FORCE
	$(call content_stamp,$@,$(TOP_FILES) $(TOP_SDC) $(TOP_MACRO_LIBS) $(PROJECT_ROOT)/tools/synth.tcl,$(TOP_CFG),,$(SS_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE) $(TOP_INCLUDES))

$(TOP_NETLIST): $(TOP)/stamps/1_synth.sha
	$(call run_synthesis,$(TOP),lzms_top,$(TOP_FILES),lzms_engine,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_INCLUDES))

$(TOP)/synth/ref.v: $(TOP)/stamps/1_synth.sha
	$(call run_reference,$(TOP),lzms_top,$(TOP_FILES),lzms_engine,$(TOP_MACRO_LIBS))

$(TOP)/logs/equivalence.log: $(TOP_NETLIST) $(TOP)/synth/ref.v
	$(call run_equivalence,$(TOP),lzms_top,$(TOP_MACRO_LIBS),clk apb_pclk,rst_n=0 apb_presetn=0)

$(TOP)/stamps/2_floorplan.sha: $(TOP_NETLIST) $(ENGINE_LEF) FORCE
	$(call content_stamp,$@,$(TOP_NETLIST) $(ENGINE_LEF) $(TOP_MACRO_LIBS) $(TOP_STAGE_SCRIPTS) $(FLOW_DIR)/lzms_top_floorplan.tcl $(FLOW_DIR)/lzms_top_grid.tcl $(FLOW_DIR)/lzms_top_pins.tcl,$(TOP_CFG),floorplan grid scan,$(TOP_VIEWS))

$(TOP)/results/2_floorplan.odb: $(TOP)/stamps/2_floorplan.sha
	$(call run_layout,$(FLOW_DIR)/lzms_top_floorplan.tcl,$(TOP)/logs/2_floorplan.log,$(TOP_ENV))

$(TOP)/stamps/3_1_place_global.sha: $(TOP)/results/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< $(TOP_STAGE_SCRIPTS) $(FLOW_DIR)/place_global.tcl $(ENGINE)/reports/scan_chains.rpt,$(TOP_CFG),scan place,$(TOP_VIEWS))

$(TOP)/results/3_1_place_global.odb: $(TOP)/stamps/3_1_place_global.sha
	$(call run_layout,$(FLOW_DIR)/place_global.tcl,$(TOP)/logs/3_1_place_global.log,$(TOP_ENV) FLOW_BLOCK_CHAINS=$(ENGINE)/reports/scan_chains.rpt)

$(TOP)/stamps/3_2_resize.sha: $(TOP)/results/3_1_place_global.odb FORCE
	$(call content_stamp,$@,$< $(TOP_STAGE_SCRIPTS) $(FLOW_DIR)/place_resize.tcl,$(TOP_CFG),place,$(TOP_VIEWS))

$(TOP)/results/3_2_resize.odb: $(TOP)/stamps/3_2_resize.sha
	$(call run_layout,$(FLOW_DIR)/place_resize.tcl,$(TOP)/logs/3_2_resize.log,$(TOP_ENV))

$(TOP)/stamps/3_3_place_detail.sha: $(TOP)/results/3_2_resize.odb FORCE
	$(call content_stamp,$@,$< $(TOP_STAGE_SCRIPTS) $(FLOW_DIR)/place_detail.tcl,$(TOP_CFG),place,$(TOP_VIEWS))

$(TOP)/results/3_3_place_detail.odb: $(TOP)/stamps/3_3_place_detail.sha
	$(call run_layout,$(FLOW_DIR)/place_detail.tcl,$(TOP)/logs/3_3_place_detail.log,$(TOP_ENV))

$(TOP)/reports/2_floorplan.png: $(TOP)/results/2_floorplan.odb $(FLOW_DIR)/picture.tcl
	$(call draw_picture,$(TOP)/results/2_floorplan.def,$@,$(TOP_MACRO_LEFS),0.5)

$(TOP)/reports/3_3_place_detail.png: $(TOP)/results/3_3_place_detail.odb $(FLOW_DIR)/picture.tcl
	$(call draw_picture,$(TOP)/results/3_3_place_detail.def,$@,$(TOP_MACRO_LEFS),0.5)

top-synth: $(TOP_NETLIST)
top-equivalence: $(TOP)/logs/equivalence.log
top-floorplan: $(TOP)/results/2_floorplan.odb
top-place-global: $(TOP)/results/3_1_place_global.odb
top-resize: $(TOP)/results/3_2_resize.odb
top-place: $(TOP)/results/3_3_place_detail.odb
top-pictures: $(TOP)/reports/2_floorplan.png $(TOP)/reports/3_3_place_detail.png

.PHONY: top-synth top-equivalence top-floorplan top-place-global top-resize top-place top-pictures
