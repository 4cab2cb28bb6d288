# ==========================================================================
# kit.mk -- ASAP7 files read by synthesis and layout
# ==========================================================================

FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   := $(FLOW_HOME)/platforms/asap7
LIB_DIR    := $(PLATFORM)/lib/NLDM
LEF_DIR    := $(PLATFORM)/lef

# Threshold flavours, in the kit's file tags (R, L, SL). RVT comes first, so
# it gives the tie cells, taps and fill.
VT_SET     := R L SL

# --------------------------------------------------------------------------
# Standard cells by corner
# --------------------------------------------------------------------------

cell_libs   = $(foreach vt,$(VT_SET),\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SS_LIBS    := $(call cell_libs,SS)
FF_LIBS    := $(call cell_libs,FF)
TT_LIBS    := $(call cell_libs,TT)

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_SET),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_TCL     := $(PLATFORM)/setRC.tcl
RCX_RULES  := $(PLATFORM)/rcx_patterns.rules

# --------------------------------------------------------------------------
# Layouts for the GDS
# --------------------------------------------------------------------------

# The fakerams have no layout, and stay empty cells that LVS takes as
# black boxes.
LAYER_TECH      := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,$(VT_SET),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
TRACKS_TCL := $(PLATFORM)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The fakeram views are typical only, so every corner reads the same file.
MACROS_tce_slice := fakeram_256x128 fakeregfile_128x64
MACROS_tce_clip  := fakeram7_64x256
MACROS_tce_top   :=

macro_libs  = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)
macro_lefs  = $(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef)

# --------------------------------------------------------------------------
# Cells kept out of synthesis
# --------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the scan flops come in by the floorplan's
# swap. The x1p and xp cells are barred as in the kit's own flow.
DONT_USE   := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*

CLOCK_GATE := ICGx2_ASAP7_75t_R

# Layout may size the scan flops that the floorplan put in.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE))
