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

# A speed grade's core period (ps) for the constraints, which take release
# 1.0's 1,176 ps when it is unset (flow/grade.mk); it joins the stamps' words.
ifdef LZMS_CLK_PERIOD_PS
export LZMS_CLK_PERIOD_PS
endif
PYTHON ?= python3
# a stage that fails leaves no result behind
.DELETE_ON_ERROR:
OPENROAD ?= openroad

# hash stamp: $(1) stamp, $(2) files, $(3) settings file, $(4) its sections,
# $(5) further words (views, cell lists)
define content_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2) && \
	   awk -v sections=' $(4) ' '/^\[/ { keep = index(sections, " " substr($$0, 2, length($$0) - 2) " ") > 0; next } keep' $(3) && \
	   printf '%s\n' '$(5)'; } > $$new && \
	if cmp -s $$new $(1); then rm -f $$new; else mv $$new $(1); echo "inputs changed: $(1)"; fi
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

# GDS of a routed DEF, by KLayout; LEF paths are absolute, since KLayout
# takes relative ones from the DEF's folder
# $(1) DEF, $(2) top, $(3) further LEF, $(4) further GDS, $(5) GDS
KLAYOUT ?= klayout
define stream_gds
	$(KLAYOUT) -b -r $(FLOW_DIR)/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(1) \
	  -rd lefs='$(abspath $(TECH_LEF) $(SC_LEFS) $(3))' -rd gds_files='$(SC_GDS) $(4)' -rd top=$(2) \
	  -rd blackboxes='$(BLACKBOX_MACROS)' -rd out=$(5) > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
endef

# congestion map of a level's global route
# $(1) level folder, $(2) further LEF, $(3) PNG, $(4) environment, $(5) layers
define draw_congestion
	$(call run_layout,$(FLOW_DIR)/guides.tcl,$(1)/logs/5_1_grt_guides.log,$(4) FLOW_GUIDES=$(1)/reports/5_1_grt.guide)
	$(PYTHON) $(PROJECT_ROOT)/scripts/congestion_map.py --def $(1)/results/5_1_grt.def \
	  --guides $(1)/reports/5_1_grt.guide --tech-lef $(TECH_LEF) --lef $(2) --layers $(5) \
	  --report $(1)/reports/5_1_grt_congestion.txt $(3)
endef

# a stage from the tree on: its stamp and its run
# $(1) level folder, $(2) stage, $(3) input checkpoint, $(4) script,
# $(5) settings, $(6) their sections, $(7) name of the list of further files,
# $(8) name of the list of further words, $(9) name of the environment
define layout_stage
$(1)/stamps/$(2).sha: $(1)/results/$(3).odb FORCE
	$$(call content_stamp,$$@,$$< $$($(7)) $(4),$(5),$(6),$$($(8)))

$(1)/results/$(2).odb: $(1)/stamps/$(2).sha
	$$(call run_layout,$(4),$(1)/logs/$(2).log,$$($(9)))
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
# a pin file that the settings name (PIN_PLACEMENT), for the floorplan's stamp
ENGINE_PIN_FILE ?=
ENGINE_VIEWS = $(SS_LIB_FILES) $(ENGINE_MACRO_LIBS) $(SC_LEFS) $(ENGINE_MACRO_LEFS) $(DONT_USE_CELLS) $(LZMS_CLK_PERIOD_PS)

$(ENGINE)/stamps/1_synth.sha: FORCE
	$(call content_stamp,$@,$(ENGINE_FILES) $(ENGINE_SDC) $(PROJECT_ROOT)/tools/synth.tcl,$(ENGINE_CFG),,$(SS_LIB_FILES) $(ENGINE_MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE) $(ENGINE_INCLUDES) $(LZMS_CLK_PERIOD_PS))

$(ENGINE_NETLIST): $(ENGINE)/stamps/1_synth.sha
	$(call run_synthesis,$(ENGINE),lzms_engine,$(ENGINE_FILES),,$(ENGINE_SDC),$(ENGINE_MACRO_LIBS),$(ENGINE_INCLUDES))

$(ENGINE)/synth/ref.v: $(ENGINE)/stamps/1_synth.sha
	$(call run_reference,$(ENGINE),lzms_engine,$(ENGINE_FILES),,$(ENGINE_MACRO_LIBS))

$(ENGINE)/logs/equivalence.log: $(ENGINE_NETLIST) $(ENGINE)/synth/ref.v
	$(call run_equivalence,$(ENGINE),lzms_engine,$(ENGINE_MACRO_LIBS),clk)

ENGINE_STAGE_SCRIPTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/scan.tcl $(ENGINE_SDC) $(LAYOUT_OPTIONS)

$(ENGINE)/stamps/2_floorplan.sha: $(ENGINE_NETLIST) FORCE
	$(call content_stamp,$@,$< $(ENGINE_STAGE_SCRIPTS) $(FLOW_DIR)/lzms_engine_floorplan.tcl $(FLOW_DIR)/lzms_engine_grid.tcl $(ENGINE_PIN_FILE),$(ENGINE_CFG),floorplan grid scan,$(ENGINE_VIEWS))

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

# clock tree, routing and fill, at the slow and fast corners
ENGINE_CORNER_ENV = $(ENGINE_ENV) FLOW_FAST_LIBS='$(FF_LIB_FILES) $(ENGINE_MACRO_LIBS)'
ENGINE_CORNER_VIEWS = $(ENGINE_VIEWS) $(FF_LIB_FILES)
$(eval $(call layout_stage,$(ENGINE),4_cts,3_3_place_detail,$(FLOW_DIR)/cts.tcl,$(ENGINE_CFG),cts repair,ENGINE_STAGE_SCRIPTS,ENGINE_CORNER_VIEWS,ENGINE_CORNER_ENV))
$(eval $(call layout_stage,$(ENGINE),5_1_grt,4_cts,$(FLOW_DIR)/global_route.tcl,$(ENGINE_CFG),grid cts repair route,ENGINE_STAGE_SCRIPTS,ENGINE_CORNER_VIEWS,ENGINE_CORNER_ENV))
$(eval $(call layout_stage,$(ENGINE),5_2_route,5_1_grt,$(FLOW_DIR)/detailed_route.tcl,$(ENGINE_CFG),grid route,ENGINE_STAGE_SCRIPTS,ENGINE_CORNER_VIEWS,ENGINE_CORNER_ENV))
$(eval $(call layout_stage,$(ENGINE),5_3_repair,5_2_route,$(FLOW_DIR)/route_repair.tcl,$(ENGINE_CFG),grid cts repair route,ENGINE_REPAIR_FILES,ENGINE_CORNER_VIEWS,ENGINE_CORNER_ENV))
$(eval $(call layout_stage,$(ENGINE),6_final,5_3_repair,$(FLOW_DIR)/final.tcl,$(ENGINE_CFG),route,ENGINE_STAGE_SCRIPTS,ENGINE_CORNER_VIEWS,ENGINE_CORNER_ENV))
ENGINE_REPAIR_FILES = $(ENGINE_STAGE_SCRIPTS) $(ENGINE)/results/5_2_route_SS.spef
$(ENGINE)/stamps/5_3_repair.sha: $(ENGINE)/results/5_2_route_SS.spef

# parasitics and timing of a routed stage, one corner a session
$(ENGINE)/results/6_final_%.spef: $(ENGINE)/results/6_final.odb $(FLOW_DIR)/extract.tcl
	$(call run_layout,$(FLOW_DIR)/extract.tcl,$(ENGINE)/logs/6_extract_$*.log,$(ENGINE_ENV) \
	  FLOW_LIBS='$($*_LIB_FILES) $(ENGINE_MACRO_LIBS)' FLOW_VIEW_CORNER=$* FLOW_RCX_RULES=$(RCX_RULES) FLOW_EXTRACT_STAGE=6_final)

$(ENGINE)/results/5_2_route_SS.spef: $(ENGINE)/results/5_2_route.odb $(FLOW_DIR)/extract.tcl
	$(call run_layout,$(FLOW_DIR)/extract.tcl,$(ENGINE)/logs/5_2_extract_SS.log,$(ENGINE_ENV) \
	  FLOW_VIEW_CORNER=SS FLOW_RCX_RULES=$(RCX_RULES) FLOW_EXTRACT_STAGE=5_2_route)

# views for the top: the LEF, netlist and SDC with the slow corner's session,
# Liberty by corner
ENGINE_VIEWS_DIR := $(ENGINE)/views
ENGINE_VIEW_CORNERS := SS FF TT
ENGINE_VIEW_LIBS := $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_VIEWS_DIR)/lzms_engine_$(corner).lib)
ENGINE_SPEFS := $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE)/results/6_final_$(corner).spef)
ENGINE_LEF := $(ENGINE_VIEWS_DIR)/lzms_engine.lef
ENGINE_GDS := $(ENGINE)/results/6_final.gds

$(ENGINE_VIEWS_DIR)/lzms_engine_%.lib: $(ENGINE)/results/6_final_%.spef $(FLOW_DIR)/abstract.tcl
	$(call run_layout,$(FLOW_DIR)/abstract.tcl,$(ENGINE)/logs/7_views_$*.log,$(ENGINE_ENV) \
	  FLOW_LIBS='$($*_LIB_FILES) $(ENGINE_MACRO_LIBS)' FLOW_VIEW_CORNER=$* \
	  FLOW_VIEWS=$(ENGINE_VIEWS_DIR) FLOW_VIEW_LEF=$(if $(filter SS,$*),1,0))

$(ENGINE_LEF): $(ENGINE_VIEWS_DIR)/lzms_engine_SS.lib

# The same LEF with each M6 supply strap in pieces, for the top's IR analysis,
# which draws a block's current at the middle of each supply pin shape. Half
# the top's M7 strap pitch keeps every piece's middle near a crossing.
ENGINE_SPLIT_LEF := $(ENGINE_VIEWS_DIR)/lzms_engine.split.lef
ENGINE_SUPPLY_PIECE := 5.4
# The SS view's recipe writes the LEF, which has no recipe of its own, so make
# would not see a new LEF here without the view.
$(ENGINE_SPLIT_LEF): $(ENGINE_LEF) $(ENGINE_VIEWS_DIR)/lzms_engine_SS.lib $(FLOW_DIR)/split_supply_pins.py
	$(PYTHON) $(FLOW_DIR)/split_supply_pins.py $< $@ --length $(ENGINE_SUPPLY_PIECE) --layers M6

$(ENGINE_GDS): $(ENGINE)/results/6_final.odb $(FLOW_DIR)/stream_gds.py
	$(call stream_gds,$(ENGINE)/results/6_final.def,lzms_engine,$(ENGINE_MACRO_LEFS),,$@)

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

$(ENGINE)/reports/6_final.png: $(ENGINE)/results/6_final.odb $(FLOW_DIR)/picture.tcl
	$(call draw_picture,$(ENGINE)/results/6_final.def,$@,$(ENGINE_MACRO_LEFS),0.2)

$(ENGINE)/reports/5_1_grt_congestion.png: $(ENGINE)/results/5_1_grt.odb $(PROJECT_ROOT)/scripts/congestion_map.py
	$(call draw_congestion,$(ENGINE),$(ENGINE_MACRO_LEFS),$@,$(ENGINE_ENV),M2 M3 M4 M5 M6)

engine-synth: $(ENGINE_NETLIST)
engine-equivalence: $(ENGINE)/logs/equivalence.log
engine-floorplan: $(ENGINE)/results/2_floorplan.odb
engine-place-global: $(ENGINE)/results/3_1_place_global.odb
engine-resize: $(ENGINE)/results/3_2_resize.odb
engine-place: $(ENGINE)/results/3_3_place_detail.odb
engine-check-floorplan: $(ENGINE)/reports/check_floorplan.txt
engine-check-floorplan-fault: $(ENGINE)/reports/check_floorplan_fault.txt
engine-cts: $(ENGINE)/results/4_cts.odb
engine-global-route: $(ENGINE)/results/5_1_grt.odb
engine-route: $(ENGINE)/results/5_2_route.odb
engine-final: $(ENGINE)/results/6_final.odb
engine-spef: $(ENGINE_SPEFS)
engine-gds: $(ENGINE_GDS)
engine-views: $(ENGINE_LEF) $(ENGINE_SPLIT_LEF) $(ENGINE_VIEW_LIBS)
engine-pictures: $(ENGINE)/reports/2_floorplan.png $(ENGINE)/reports/3_3_place_detail.png \
  $(ENGINE)/reports/6_final.png $(ENGINE)/reports/5_1_grt_congestion.png
engine-all: engine-gds engine-views engine-spef engine-pictures

.PHONY: FORCE engine-synth engine-equivalence engine-floorplan engine-place-global engine-resize engine-place engine-check-floorplan engine-check-floorplan-fault engine-views engine-pictures \
  engine-cts engine-global-route engine-route engine-final engine-spef engine-gds engine-all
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
TOP_PIN_FILE ?=
TOP_VIEWS = $(SS_LIB_FILES) $(SC_LEFS) $(DONT_USE_CELLS) $(LZMS_CLK_PERIOD_PS)
TOP_STAGE_SCRIPTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/scan.tcl $(TOP_SDC) $(LAYOUT_OPTIONS)

$(TOP)/stamps/1_synth.sha: $(ENGINE_VIEWS_DIR)/lzms_engine_SS.lib FORCE
	$(call content_stamp,$@,$(TOP_FILES) $(TOP_SDC) $(TOP_MACRO_LIBS) $(PROJECT_ROOT)/tools/synth.tcl,$(TOP_CFG),,$(SS_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE) $(TOP_INCLUDES) $(LZMS_CLK_PERIOD_PS))

$(TOP_NETLIST): $(TOP)/stamps/1_synth.sha
	$(call run_synthesis,$(TOP),lzms_top,$(TOP_FILES),lzms_engine,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_INCLUDES))

$(TOP)/synth/ref.v: $(TOP)/stamps/1_synth.sha
	$(call run_reference,$(TOP),lzms_top,$(TOP_FILES),lzms_engine,$(TOP_MACRO_LIBS))

$(TOP)/logs/equivalence.log: $(TOP_NETLIST) $(TOP)/synth/ref.v
	$(call run_equivalence,$(TOP),lzms_top,$(TOP_MACRO_LIBS),clk apb_pclk,rst_n=0 apb_presetn=0)

$(TOP)/stamps/2_floorplan.sha: $(TOP_NETLIST) $(ENGINE_LEF) FORCE
	$(call content_stamp,$@,$(TOP_NETLIST) $(ENGINE_LEF) $(TOP_MACRO_LIBS) $(TOP_STAGE_SCRIPTS) $(FLOW_DIR)/lzms_top_floorplan.tcl $(FLOW_DIR)/lzms_top_grid.tcl $(FLOW_DIR)/lzms_top_pins.tcl $(TOP_PIN_FILE),$(TOP_CFG),floorplan grid scan,$(TOP_VIEWS))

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

# clock tree, routing and fill, at the slow and fast corners
TOP_FAST_LIBS := $(FF_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(ENGINE_VIEWS_DIR)/lzms_engine_FF.lib
TOP_CORNER_ENV = $(TOP_ENV) FLOW_FAST_LIBS='$(TOP_FAST_LIBS)'
TOP_CORNER_FILES = $(TOP_STAGE_SCRIPTS) $(TOP_MACRO_LIBS) $(TOP_FAST_LIBS) $(ENGINE_LEF)
TOP_CORNER_VIEWS = $(TOP_VIEWS)
$(eval $(call layout_stage,$(TOP),4_cts,3_3_place_detail,$(FLOW_DIR)/cts.tcl,$(TOP_CFG),cts repair,TOP_CORNER_FILES,TOP_CORNER_VIEWS,TOP_CORNER_ENV))
$(eval $(call layout_stage,$(TOP),5_1_grt,4_cts,$(FLOW_DIR)/global_route.tcl,$(TOP_CFG),grid cts repair route,TOP_CORNER_FILES,TOP_CORNER_VIEWS,TOP_CORNER_ENV))
$(eval $(call layout_stage,$(TOP),5_2_route,5_1_grt,$(FLOW_DIR)/detailed_route.tcl,$(TOP_CFG),grid route,TOP_CORNER_FILES,TOP_CORNER_VIEWS,TOP_CORNER_ENV))
$(eval $(call layout_stage,$(TOP),5_3_repair,5_2_route,$(FLOW_DIR)/route_repair.tcl,$(TOP_CFG),grid cts repair route,TOP_REPAIR_FILES,TOP_CORNER_VIEWS,TOP_CORNER_ENV))
$(eval $(call layout_stage,$(TOP),6_final,5_3_repair,$(FLOW_DIR)/final.tcl,$(TOP_CFG),route,TOP_CORNER_FILES,TOP_CORNER_VIEWS,TOP_CORNER_ENV))
TOP_REPAIR_FILES = $(TOP_CORNER_FILES) $(TOP)/results/5_2_route_SS.spef
$(TOP)/stamps/5_3_repair.sha: $(TOP)/results/5_2_route_SS.spef
$(TOP)/stamps/4_cts.sha: $(ENGINE_VIEW_LIBS)

# parasitics and timing of the final layout, one corner a session
TOP_SPEFS := $(foreach corner,$(ENGINE_VIEW_CORNERS),$(TOP)/results/6_final_$(corner).spef)
$(TOP)/results/6_final_%.spef: $(TOP)/results/6_final.odb $(ENGINE_VIEWS_DIR)/lzms_engine_%.lib $(FLOW_DIR)/extract.tcl
	$(call run_layout,$(FLOW_DIR)/extract.tcl,$(TOP)/logs/6_extract_$*.log,$(TOP_ENV) \
	  FLOW_LIBS='$($*_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(ENGINE_VIEWS_DIR)/lzms_engine_$*.lib' \
	  FLOW_VIEW_CORNER=$* FLOW_RCX_RULES=$(RCX_RULES) FLOW_EXTRACT_STAGE=6_final)

$(TOP)/results/5_2_route_SS.spef: $(TOP)/results/5_2_route.odb $(FLOW_DIR)/extract.tcl
	$(call run_layout,$(FLOW_DIR)/extract.tcl,$(TOP)/logs/5_2_extract_SS.log,$(TOP_ENV) \
	  FLOW_VIEW_CORNER=SS FLOW_RCX_RULES=$(RCX_RULES) FLOW_EXTRACT_STAGE=5_2_route)

# views for the level above: the LEF, netlist and SDC with the slow corner's
# session, Liberty by corner
TOP_VIEWS_DIR := $(TOP)/views
TOP_VIEW_LIBS := $(foreach corner,$(ENGINE_VIEW_CORNERS),$(TOP_VIEWS_DIR)/lzms_top_$(corner).lib)
TOP_LEF := $(TOP_VIEWS_DIR)/lzms_top.lef

$(TOP_VIEWS_DIR)/lzms_top_%.lib: $(TOP)/results/6_final_%.spef $(ENGINE_VIEWS_DIR)/lzms_engine_%.lib $(FLOW_DIR)/abstract.tcl
	$(call run_layout,$(FLOW_DIR)/abstract.tcl,$(TOP)/logs/7_views_$*.log,$(TOP_ENV) \
	  FLOW_LIBS='$($*_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(ENGINE_VIEWS_DIR)/lzms_engine_$*.lib' \
	  FLOW_VIEW_CORNER=$* FLOW_VIEWS=$(TOP_VIEWS_DIR) FLOW_VIEW_LEF=$(if $(filter SS,$*),1,0))

$(TOP_LEF): $(TOP_VIEWS_DIR)/lzms_top_SS.lib

# the engine's GDS enters as a hardened block
TOP_GDS := $(TOP)/results/6_final.gds
$(TOP_GDS): $(TOP)/results/6_final.odb $(ENGINE_GDS) $(FLOW_DIR)/stream_gds.py
	$(call stream_gds,$(TOP)/results/6_final.def,lzms_top,$(TOP_MACRO_LEFS),$(ENGINE_GDS),$@)

$(TOP)/reports/6_final.png: $(TOP)/results/6_final.odb $(FLOW_DIR)/picture.tcl
	$(call draw_picture,$(TOP)/results/6_final.def,$@,$(TOP_MACRO_LEFS),0.5)

$(TOP)/reports/5_1_grt_congestion.png: $(TOP)/results/5_1_grt.odb $(PROJECT_ROOT)/scripts/congestion_map.py
	$(call draw_congestion,$(TOP),$(TOP_MACRO_LEFS),$@,$(TOP_ENV),M2 M3 M4 M5 M6 M7)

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
top-cts: $(TOP)/results/4_cts.odb
top-global-route: $(TOP)/results/5_1_grt.odb
top-route: $(TOP)/results/5_2_route.odb
top-final: $(TOP)/results/6_final.odb
top-spef: $(TOP_SPEFS)
top-gds: $(TOP_GDS)
top-views: $(TOP_LEF) $(TOP_VIEW_LIBS)
top-pictures: $(TOP)/reports/2_floorplan.png $(TOP)/reports/3_3_place_detail.png \
  $(TOP)/reports/6_final.png $(TOP)/reports/5_1_grt_congestion.png
top-all: top-gds top-views top-spef top-pictures

.PHONY: top-synth top-equivalence top-floorplan top-place-global top-resize top-place top-pictures \
  top-cts top-global-route top-route top-final top-spef top-gds top-views top-all
