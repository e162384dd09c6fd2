# Functional ECOs of the engine on the frozen base's routed database
# A revision's patched copy of the sources and its design description come
# from make eco-REV (eco/eco.mk). Everything here is built in
# $(BUILD_DIR)/eco/REV/lzms_engine, and the top's database is not touched.

ENGINE_ECO_REVISIONS := margin blockrep
# Python with the KLayout module, for the ECO's picture
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ENGINE_ECO_ROOT := $(BUILD_DIR)/eco

# The frozen base's routed engine is read as it is found and never rebuilt
# from here: its files enter the stamps by content, not as prerequisites,
# so that a change of its settings (a floorplan check's band, say) cannot
# start the base's stages again.
ENGINE_ECO_BASE ?= $(ENGINE)
ENGINE_ECO_PATCHER := $(PROJECT_ROOT)/scripts/eco_patch.py
ENGINE_ECO_SCRIPTS := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/common.tcl $(ENGINE_SDC) $(LAYOUT_OPTIONS)

# limits of a revision at one level
ENGINE_ECO_CELL_LIMIT := 150
ENGINE_ECO_MOVE_LIMIT := 300
ENGINE_ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
ENGINE_ECO_HOLD_ALLOWANCE := 5

# The patch finder compares the designs in functional mode, with the scan
# enable low and the scan outputs, which the RTL ties low, left out.
ENGINE_ECO_FINDER_OPTIONS := --hold scan_en=0 --ignore-output scan_out --patterns 16384 --seed 1 \
  --cell-limit $(ENGINE_ECO_CELL_LIMIT) --inverter INVx1_ASAP7_75t_R \
  --flop-map DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# $(1) revision
define engine_eco
ECO_$(1) := $(ENGINE_ECO_ROOT)/$(1)/lzms_engine
ECO_JSON_$(1) ?= $(ENGINE_ECO_ROOT)/$(1)/designs/lzms_engine.json
ECO_FILES_$(1) = $$(call design_files,$$(ECO_JSON_$(1)),)
ECO_INCLUDES_$(1) = $$(call design_includes,$$(ECO_JSON_$(1)))
ECO_ENV_$(1) = $$(call layout_env,$$(ECO_$(1)),lzms_engine,$(ENGINE_CFG),$$(ECO_$(1))/results/6_final.v,$(ENGINE_SDC),$(ENGINE_MACRO_LEFS),$(ENGINE_MACRO_LIBS))

$$(ECO_JSON_$(1)):
	@echo "$$@ is missing: make eco-$(1) writes the revision's copy of the sources"; exit 1

# synthesis and the reference of the revision's RTL, as the base's
$$(ECO_$(1))/stamps/1_synth.sha: $$(ECO_JSON_$(1)) FORCE
	$$(call content_stamp,$$@,$$(ECO_FILES_$(1)) $(ENGINE_SDC) $(PROJECT_ROOT)/tools/synth.tcl,$(ENGINE_CFG),,$(SS_LIB_FILES) $(ENGINE_MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE) $$(ECO_INCLUDES_$(1)))

$$(ECO_$(1))/synth/synth.v: $$(ECO_$(1))/stamps/1_synth.sha
	$$(call run_synthesis,$$(ECO_$(1)),lzms_engine,$$(ECO_FILES_$(1)),,$(ENGINE_SDC),$(ENGINE_MACRO_LIBS),$$(ECO_INCLUDES_$(1)))

# the netlist edit, found from the revision's netlist and the base's routed one
$$(ECO_$(1))/stamps/eco_patch.sha: $$(ECO_$(1))/synth/synth.v FORCE
	$$(call content_stamp,$$@,$$(ECO_$(1))/synth/synth.v $(ENGINE_ECO_BASE)/results/6_final.v $(ENGINE_ECO_PATCHER),$(ENGINE_CFG),,$(SS_LIB_FILES) $(ENGINE_MACRO_LIBS) $(ENGINE_ECO_FINDER_OPTIONS))

$$(ECO_$(1))/synth/eco_patch.tcl: $$(ECO_$(1))/stamps/eco_patch.sha
	@mkdir -p $$(ECO_$(1))/reports $$(ECO_$(1))/logs
	$(PYTHON) $(ENGINE_ECO_PATCHER) find --revision $(1) --base $(ENGINE_ECO_BASE)/results/6_final.v \
	  --revised $$(ECO_$(1))/synth/synth.v --liberty $(SS_LIB_FILES) $(ENGINE_MACRO_LIBS) $(ENGINE_ECO_FINDER_OPTIONS) \
	  --tcl $$@ --report $$(ECO_$(1))/reports/eco_patch.rpt > $$(ECO_$(1))/logs/eco_patch.log 2>&1 \
	  || { tail -20 $$(ECO_$(1))/logs/eco_patch.log; exit 1; }
	@tail -1 $$(ECO_$(1))/logs/eco_patch.log

# the layout ECO on the base's routed database, at the slow and fast corners
$$(ECO_$(1))/stamps/6_final.sha: $$(ECO_$(1))/synth/eco_patch.tcl FORCE
	$$(call content_stamp,$$@,$$< $(ENGINE_ECO_BASE)/results/6_final.odb $(ENGINE_ECO_BASE)/results/6_final_SS.spef $(ENGINE_ECO_SCRIPTS) $(PROJECT_ROOT)/eco/$(1)/eco.tcl,$(ENGINE_CFG),grid scan cts repair route eco,$(ENGINE_CORNER_VIEWS) $(ENGINE_ECO_CELL_LIMIT) $(ENGINE_ECO_MOVE_LIMIT) $(ENGINE_ECO_HOLD_BUFFER) $(ENGINE_ECO_HOLD_ALLOWANCE))

$$(ECO_$(1))/results/6_final.odb: $$(ECO_$(1))/stamps/6_final.sha
	$$(call run_layout,$(PROJECT_ROOT)/eco/$(1)/eco.tcl,$$(ECO_$(1))/logs/6_eco.log,$$(ECO_ENV_$(1)) \
	  FLOW_FAST_LIBS='$(FF_LIB_FILES) $(ENGINE_MACRO_LIBS)' FLOW_RCX_RULES=$(RCX_RULES) \
	  ECO_BASE=$(ENGINE_ECO_BASE) ECO_PATCH=$$(ECO_$(1))/synth/eco_patch.tcl \
	  ECO_CELL_LIMIT=$(ENGINE_ECO_CELL_LIMIT) ECO_MOVE_LIMIT=$(ENGINE_ECO_MOVE_LIMIT) ECO_HOLD_BUFFER=$(ENGINE_ECO_HOLD_BUFFER) ECO_HOLD_ALLOWANCE=$(ENGINE_ECO_HOLD_ALLOWANCE))
	@grep '^ECO:' $$(ECO_$(1))/logs/6_eco.log.out

$$(ECO_$(1))/results/6_final.v $$(ECO_$(1))/results/6_final.def: $$(ECO_$(1))/results/6_final.odb

# parasitics by corner, views and GDS, with the base's scripts
$$(ECO_$(1))/results/6_final_%.spef: $$(ECO_$(1))/results/6_final.odb $(FLOW_DIR)/extract.tcl
	$$(call run_layout,$(FLOW_DIR)/extract.tcl,$$(ECO_$(1))/logs/6_extract_$$*.log,$$(ECO_ENV_$(1)) \
	  FLOW_LIBS='$$($$*_LIB_FILES) $(ENGINE_MACRO_LIBS)' FLOW_VIEW_CORNER=$$* FLOW_RCX_RULES=$(RCX_RULES) FLOW_EXTRACT_STAGE=6_final)

$$(ECO_$(1))/views/lzms_engine_%.lib: $$(ECO_$(1))/results/6_final_%.spef $(FLOW_DIR)/abstract.tcl
	$$(call run_layout,$(FLOW_DIR)/abstract.tcl,$$(ECO_$(1))/logs/7_views_$$*.log,$$(ECO_ENV_$(1)) \
	  FLOW_LIBS='$$($$*_LIB_FILES) $(ENGINE_MACRO_LIBS)' FLOW_VIEW_CORNER=$$* \
	  FLOW_VIEWS=$$(ECO_$(1))/views FLOW_VIEW_LEF=$$(if $$(filter SS,$$*),1,0))

$$(ECO_$(1))/views/lzms_engine.lef: $$(ECO_$(1))/views/lzms_engine_SS.lib

$$(ECO_$(1))/views/lzms_engine.split.lef: $$(ECO_$(1))/views/lzms_engine.lef $(FLOW_DIR)/split_supply_pins.py
	$(PYTHON) $(FLOW_DIR)/split_supply_pins.py $$< $$@ --length $(ENGINE_SUPPLY_PIECE) --layers M6

$$(ECO_$(1))/results/6_final.gds: $$(ECO_$(1))/results/6_final.odb $(FLOW_DIR)/stream_gds.py
	$$(call stream_gds,$$(ECO_$(1))/results/6_final.def,lzms_engine,$(ENGINE_MACRO_LEFS),,$$@)

# picture of the routed engine with the ECO's added cells marked in red
$$(ECO_$(1))/reports/eco_cells.png: $$(ECO_$(1))/results/6_final.gds $(PROJECT_ROOT)/scripts/eco_picture.py
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/eco_picture.py --gds $$(ECO_$(1))/results/6_final.gds \
	  --def $$(ECO_$(1))/results/6_final.def --changes $$(ECO_$(1))/reports/eco_changes.rpt --png $$@ --size 1000

eco-picture-$(1): $$(ECO_$(1))/reports/eco_cells.png

.PHONY: eco-picture-$(1)

ECO_OUTPUTS_$(1) = $$(ECO_$(1))/results/6_final.gds $$(ECO_$(1))/netlist_check/logs/equivalence.log \
  $$(foreach corner,$(ENGINE_VIEW_CORNERS),$$(ECO_$(1))/results/6_final_$$(corner).spef $$(ECO_$(1))/views/lzms_engine_$$(corner).lib) \
  $$(ECO_$(1))/views/lzms_engine.lef $$(ECO_$(1))/views/lzms_engine.split.lef

# The routed netlist against the revision's synthesized one, register by
# register in functional mode: a quick proof of the patch, which every
# build of the revision passes.
ECO_NETLIST_CHECK_$(1) := $$(ECO_$(1))/netlist_check

$$(ECO_$(1))/stamps/netlist_check.sha: $$(ECO_$(1))/results/6_final.odb FORCE
	$$(call content_stamp,$$@,$$(ECO_$(1))/results/6_final.v $$(ECO_$(1))/synth/synth.v $(ENGINE_ECO_PATCHER) $(PROJECT_ROOT)/tools/tools.mk,$(ENGINE_CFG),,$(SS_LIB_FILES) $(ENGINE_MACRO_LIBS))

$$(ECO_NETLIST_CHECK_$(1))/logs/equivalence.log: $$(ECO_$(1))/stamps/netlist_check.sha
	@mkdir -p $$(ECO_NETLIST_CHECK_$(1))/netlists
	$(PYTHON) $(ENGINE_ECO_PATCHER) drop-outputs --netlist $$(ECO_$(1))/synth/synth.v --ports scan_out \
	  --out $$(ECO_NETLIST_CHECK_$(1))/netlists/golden.v
	$(PYTHON) $(ENGINE_ECO_PATCHER) drop-outputs --netlist $$(ECO_$(1))/results/6_final.v --ports scan_out \
	  --out $$(ECO_NETLIST_CHECK_$(1))/netlists/candidate.v
	$$(call run_netlist_equivalence,$$(ECO_NETLIST_CHECK_$(1)),lzms_engine,$(ENGINE_MACRO_LIBS),clk,scan_en=0)

# Equivalence of the routed netlist with the revision's RTL, in functional
# mode: the scan enable held low and the scan outputs off both sides.
ECO_EQUIV_$(1) := $$(ECO_$(1))/equivalence

$$(ECO_$(1))/stamps/equivalence.sha: $$(ECO_$(1))/results/6_final.odb $$(ECO_$(1))/stamps/1_synth.sha FORCE
	$$(call content_stamp,$$@,$$(ECO_$(1))/results/6_final.v $$(ECO_$(1))/stamps/1_synth.sha $(ENGINE_ECO_PATCHER) $(PROJECT_ROOT)/tools/tools.mk,$(ENGINE_CFG),,$(SS_LIB_FILES) $(ENGINE_MACRO_LIBS))

$$(ECO_EQUIV_$(1))/logs/equivalence.log: $$(ECO_$(1))/stamps/equivalence.sha
	$$(call run_reference,$$(ECO_EQUIV_$(1)),lzms_engine,$$(ECO_FILES_$(1)),,$(ENGINE_MACRO_LIBS),scan_out)
	$(PYTHON) $(ENGINE_ECO_PATCHER) drop-outputs --netlist $$(ECO_$(1))/results/6_final.v --ports scan_out \
	  --out $$(ECO_EQUIV_$(1))/synth/synth.v
	rm -rf $$(ECO_EQUIV_$(1))/synth/stages
	cp -r $$(ECO_$(1))/synth/stages $$(ECO_EQUIV_$(1))/synth/stages
	$$(call run_equivalence,$$(ECO_EQUIV_$(1)),lzms_engine,$(ENGINE_MACRO_LIBS),clk,,scan_en=0)

eco-engine-outputs-$(1): $$(ECO_OUTPUTS_$(1))
	@cat $$(ECO_$(1))/reports/eco_changes.rpt | head -4
eco-engine-synth-$(1): $$(ECO_$(1))/synth/synth.v
eco-engine-patch-$(1): $$(ECO_$(1))/synth/eco_patch.tcl
eco-engine-equivalence-outputs-$(1): $$(ECO_EQUIV_$(1))/logs/equivalence.log

# The revision's copy of the sources is written first, by a make of its own,
# since the design files that the rules above name are read from it.
eco-engine-$(1) eco-engine-equivalence-$(1): eco-engine%-$(1):
	$(MAKE) --no-print-directory eco-$(1)
	$(MAKE) --no-print-directory eco-engine$$*-outputs-$(1)

.PHONY: eco-engine-$(1) eco-engine-outputs-$(1) eco-engine-synth-$(1) eco-engine-patch-$(1)
.PHONY: eco-engine-equivalence-$(1) eco-engine-equivalence-outputs-$(1)
endef

$(foreach revision,$(ENGINE_ECO_REVISIONS),$(eval $(call engine_eco,$(revision))))

# The patch finder must fail on a revision whose change no single base net
# can take: a register's next state that reads an input the base never reads.
ENGINE_ECO_FAULT := $(ENGINE_ECO_ROOT)/faults
eco-patch-fault: $(ENGINE_ECO_PATCHER) $(PROJECT_ROOT)/tests/eco/base.v $(PROJECT_ROOT)/tests/eco/revised.v $(PROJECT_ROOT)/tests/eco/unmatched.v
	@mkdir -p $(ENGINE_ECO_FAULT)
	$(PYTHON) $(ENGINE_ECO_PATCHER) find --revision good --base $(PROJECT_ROOT)/tests/eco/base.v \
	  --revised $(PROJECT_ROOT)/tests/eco/revised.v --liberty $(SS_LIB_FILES) --patterns 1024 \
	  --tcl $(ENGINE_ECO_FAULT)/good.tcl --report $(ENGINE_ECO_FAULT)/good.rpt
	@if $(PYTHON) $(ENGINE_ECO_PATCHER) find --revision bad --base $(PROJECT_ROOT)/tests/eco/base.v \
	  --revised $(PROJECT_ROOT)/tests/eco/unmatched.v --liberty $(SS_LIB_FILES) --patterns 1024 \
	  --tcl $(ENGINE_ECO_FAULT)/bad.tcl --report $(ENGINE_ECO_FAULT)/bad.rpt > $(ENGINE_ECO_FAULT)/bad.log 2>&1; then \
	  cat $(ENGINE_ECO_FAULT)/bad.log; echo "the patch finder passed a change that it cannot match"; exit 1; fi
	grep "eco_patch: FAIL" $(ENGINE_ECO_FAULT)/bad.log

.PHONY: eco-patch-fault

# The ECO's own repair and closing checks, each seen to fail once on the
# grade's or release's routed engine with a setting it cannot meet, in a
# scratch folder of its own: margin with a setup target far above its paths,
# blockrep with a hold target it cannot reach in six buffers, and blockrep
# with a setup margin above its extracted worst slack. The revisions' patches
# come from make eco-engine-patch-REV.
# $(1) case, $(2) revision, $(3) settings appended, $(4) hold allowance, $(5) the error it must stop on
define eco_repair_fault
	@rm -rf $(ENGINE_ECO_FAULT)/$(1) && mkdir -p $(ENGINE_ECO_FAULT)/$(1)/results $(ENGINE_ECO_FAULT)/$(1)/reports
	@{ cat $(ENGINE_CFG); printf '$(3)'; } > $(ENGINE_ECO_FAULT)/$(1)/settings.cfg
	@if $(call layout_env,$(ENGINE_ECO_FAULT)/$(1),lzms_engine,$(ENGINE_ECO_FAULT)/$(1)/settings.cfg,$(ECO_$(2))/synth/synth.v,$(ENGINE_SDC),$(ENGINE_MACRO_LEFS),$(ENGINE_MACRO_LIBS)) \
	  FLOW_FAST_LIBS='$(FF_LIB_FILES) $(ENGINE_MACRO_LIBS)' FLOW_RCX_RULES=$(RCX_RULES) \
	  ECO_BASE=$(ENGINE_ECO_BASE) ECO_PATCH=$(ECO_$(2))/synth/eco_patch.tcl \
	  ECO_CELL_LIMIT=$(ENGINE_ECO_CELL_LIMIT) ECO_MOVE_LIMIT=$(ENGINE_ECO_MOVE_LIMIT) ECO_HOLD_BUFFER=$(ENGINE_ECO_HOLD_BUFFER) ECO_HOLD_ALLOWANCE=$(4) \
	  FLOW_TOOL_OPTIONS=$(LAYOUT_OPTIONS) $(LAYOUT_RUN) $(PROJECT_ROOT)/eco/$(2)/eco.tcl > $(ENGINE_ECO_FAULT)/$(1)/eco.log 2>&1; then \
	  echo "the $(2) ECO passed with the bad setting of case $(1)"; exit 1; fi
	@grep -F '$(5)' $(ENGINE_ECO_FAULT)/$(1)/eco.log || { tail -20 $(ENGINE_ECO_FAULT)/$(1)/eco.log; \
	  echo "the $(2) ECO failed case $(1), but not on: $(5)"; exit 1; }
endef

eco-repair-fault:
	$(MAKE) --no-print-directory eco-margin eco-blockrep
	$(MAKE) --no-print-directory eco-engine-patch-margin eco-engine-patch-blockrep
	$(call eco_repair_fault,setup_target,margin,[eco]\nECO_SETUP_ALLOWANCE = 1000\n,$(ENGINE_ECO_HOLD_ALLOWANCE),under its target of 1010 ps)
	$(call eco_repair_fault,hold_target,blockrep,,1000,under the target of 1010 ps)
	$(call eco_repair_fault,setup_margin,blockrep,[repair]\nSETUP_MARGIN = 100\n,$(ENGINE_ECO_HOLD_ALLOWANCE),under the margin of 100 ps)

.PHONY: eco-repair-fault

# The top of a revision keeps the base's netlist, layout and parasitics. Its
# GDS is the base's layout streamed with the revision's engine, and its
# Liberty views are written again with the revision's engine views.
# $(1) revision
define top_eco
ECO_TOP_$(1) := $(ENGINE_ECO_ROOT)/$(1)/lzms_top
ECO_TOP_LEFS_$(1) = $(call macro_lefs,$(TOP_MACROS)) $$(ECO_$(1))/views/lzms_engine.lef
ECO_TOP_ENV_$(1) = $$(call layout_env,$(TOP),lzms_top,$(TOP_CFG),$(TOP_NETLIST),$(TOP_SDC),$$(ECO_TOP_LEFS_$(1)),$(TOP_MACRO_LIBS))

$$(ECO_TOP_$(1))/results/6_final.gds: $(TOP)/results/6_final.odb $$(ECO_$(1))/results/6_final.gds $$(ECO_$(1))/views/lzms_engine.lef $(FLOW_DIR)/stream_gds.py
	@mkdir -p $$(dir $$@)
	$$(call stream_gds,$(TOP)/results/6_final.def,lzms_top,$$(ECO_TOP_LEFS_$(1)),$$(ECO_$(1))/results/6_final.gds,$$@)

$$(ECO_TOP_$(1))/views/lzms_top_%.lib: $(TOP)/results/6_final_%.spef $$(ECO_$(1))/views/lzms_engine_%.lib $(FLOW_DIR)/abstract.tcl
	$$(call run_layout,$(FLOW_DIR)/abstract.tcl,$$(ECO_TOP_$(1))/logs/7_views_$$*.log,$$(ECO_TOP_ENV_$(1)) \
	  FLOW_LIBS='$$($$*_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $$(ECO_$(1))/views/lzms_engine_$$*.lib' \
	  FLOW_VIEW_CORNER=$$* FLOW_VIEWS=$$(ECO_TOP_$(1))/views FLOW_VIEW_LEF=$$(if $$(filter SS,$$*),1,0))

$$(ECO_TOP_$(1))/views/lzms_top.lef: $$(ECO_TOP_$(1))/views/lzms_top_SS.lib

# the revision's own copy of the top's layout and netlist, which [frozen]
# holds to the base's
$$(ECO_TOP_$(1))/results/6_final.def $$(ECO_TOP_$(1))/results/6_final.v: $$(ECO_TOP_$(1))/results/6_final.%: $(TOP)/results/6_final.%
	@mkdir -p $$(dir $$@)
	cp $$< $$@

eco-top-outputs-$(1): $$(ECO_TOP_$(1))/results/6_final.gds $$(ECO_TOP_$(1))/results/6_final.def $$(ECO_TOP_$(1))/results/6_final.v \
  $$(foreach corner,$(ENGINE_VIEW_CORNERS),$$(ECO_TOP_$(1))/views/lzms_top_$$(corner).lib) $$(ECO_TOP_$(1))/views/lzms_top.lef

# The top's netlist (the base's) against the revision's RTL, with the engine
# a black box on both sides, as the base's top-equivalence does
ECO_TOP_EQUIV_$(1) := $$(ECO_TOP_$(1))/equivalence

ECO_TOP_FILES_$(1) = $$(call design_files,$(ENGINE_ECO_ROOT)/$(1)/design.json,)

$$(ECO_TOP_EQUIV_$(1))/stamps/equivalence.sha: $(TOP_NETLIST) FORCE
	@test -f $(ENGINE_ECO_ROOT)/$(1)/design.json || { echo "$(ENGINE_ECO_ROOT)/$(1)/design.json is missing: make eco-$(1) writes it"; exit 1; }
	$$(call content_stamp,$$@,$(TOP_NETLIST) $$(ECO_TOP_FILES_$(1)) $(PROJECT_ROOT)/tools/tools.mk,$(TOP_CFG),,$(SS_LIB_FILES) $(TOP_MACRO_LIBS))

$$(ECO_TOP_EQUIV_$(1))/logs/equivalence.log: $$(ECO_TOP_EQUIV_$(1))/stamps/equivalence.sha
	$$(call run_reference,$$(ECO_TOP_EQUIV_$(1)),lzms_top,$$(ECO_TOP_FILES_$(1)),lzms_engine,$(TOP_MACRO_LIBS))
	cp $(TOP_NETLIST) $$(ECO_TOP_EQUIV_$(1))/synth/synth.v
	rm -rf $$(ECO_TOP_EQUIV_$(1))/synth/stages
	cp -r $(TOP)/synth/stages $$(ECO_TOP_EQUIV_$(1))/synth/stages
	$$(call run_equivalence,$$(ECO_TOP_EQUIV_$(1)),lzms_top,$(TOP_MACRO_LIBS),clk apb_pclk,rst_n=0 apb_presetn=0)

eco-top-equivalence-outputs-$(1): $$(ECO_TOP_EQUIV_$(1))/logs/equivalence.log

eco-top-equivalence-$(1):
	$(MAKE) --no-print-directory eco-$(1)
	$(MAKE) --no-print-directory eco-top-equivalence-outputs-$(1)

# hand-off views of the revision at both levels, on the base's routed top
eco-handoff-$(1): top-all
	$(MAKE) --no-print-directory eco-engine-$(1)
	$(MAKE) --no-print-directory eco-top-outputs-$(1)
	$(MAKE) --no-print-directory eco-top-equivalence-outputs-$(1)

.PHONY: eco-handoff-$(1) eco-top-outputs-$(1) eco-top-equivalence-$(1) eco-top-equivalence-outputs-$(1)
endef

$(foreach revision,$(ENGINE_ECO_REVISIONS),$(eval $(call top_eco,$(revision))))
