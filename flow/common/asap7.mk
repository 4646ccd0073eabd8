# ============================================================================
# asap7.mk : kit files by corner and threshold voltage
# ============================================================================

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Flavour tags of the cell names (BUFx4_ASAP7_75t_L is LVT)
vt_tag = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$1)))

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

export TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS    = $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export RC_TCL     = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# $(call corner_libs,SS|TT|FF): the sequential library first, as it holds the
# flops of the first flavour named in VT_LIST.
corner_libs = $(foreach vt,$(VT_LIST), \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz)

export LIBS_SS = $(strip $(call corner_libs,SS))
export LIBS_TT = $(strip $(call corner_libs,TT))
export LIBS_FF = $(strip $(call corner_libs,FF))

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

PRIMARY_TAG   = $(call vt_tag,$(firstword $(VT_LIST)))
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
export PLACE_SITE    = asap7sc7p5t

# ----------------------------------------------------------------------------
# Extraction and streaming
# ----------------------------------------------------------------------------

export RCX_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SC_GDS       = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Each flavour's rows take fillers and decaps of that flavour.
export FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))
