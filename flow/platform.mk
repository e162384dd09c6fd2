# ASAP7 views and cell choices shared by synthesis and layout

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Vt flavours: the first gives the flops, taps and clock buffers
ASAP7_USE_VT := LVT RVT SLVT
VT_TAGS      := $(patsubst %VT,%,$(ASAP7_USE_VT))

# Liberty by corner (SS for setup, FF for hold, TT for the macros' own view)
corner_libs = $(foreach tag,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(tag)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(tag)VT_$(1)_nldm_220123.lib)
SS_LIB_FILES := $(strip $(call corner_libs,SS))
FF_LIB_FILES := $(strip $(call corner_libs,FF))
TT_LIB_FILES := $(strip $(call corner_libs,TT))

# The macros have a typical view only; it stands in at every corner with a 10% derate.
ENGINE_MACROS := fakeram_256x128 fakeregfile_128x64
TOP_MACROS    := fakeram_256x64
macro_libs = $(foreach m,$(1),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(1),$(LEF_DIR)/$(m).lef)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS  := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Cells kept out of the netlist:
#   fractional drives (routing congestion), as the platform bars them
#   DFFHQx4, DFFASRHQN, negative-edge flops and latches, which have no scan twin
#   scan flops and clock gates, which only the scan swap and the RTL place
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*

SITE          := asap7sc7p5t
TAP_CELL      := TAPCELL_ASAP7_75t_L
MAKE_TRACKS   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# layout: the cells' GDS and KLayout's technology with the GDS layer map
SC_GDS        := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
# macros that the platform ships without layout
BLACKBOX_MACROS := fakeram_.*|fakeregfile_.*
SET_RC        := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
