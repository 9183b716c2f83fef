# =============================================================================
# tools.mk              Tool commands, versions and options of the flow
# =============================================================================

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_DIR  ?= /opt/signoff

# Slow corner for synthesis, placement and their reports
VT_FLAVOURS  := RVT LVT SLVT
SS_LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB_FILES := $(LIB_DIR)/fakeregfile_128x64.lib

# Typical and fast corners, for hold repair and the hand-off views. The
# register file has a typical view only, which serves every corner.
corner_libs   = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
TT_LIB_FILES := $(call corner_libs,TT)
FF_LIB_FILES := $(call corner_libs,FF)

TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# -----------------------------------------------------------------------------
# Synthesis: gatesyn 0.19.0
# -----------------------------------------------------------------------------

THREADS        := 8
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION  := $(shell $(SYNTH) --version)

# Tiny cells crowd the pins (the kit's own bar), scan flops come in after the
# floorplan, and only rising-edge flops with a scan twin (DFFHQN to SDFH) may
# be mapped. SLVT is left to placement repair, since the slice met its clock
# in synthesis without it.
CELL_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*
SLVT_CELLS     := *_ASAP7_75t_SL
SYNTH_DONT_USE := $(CELL_DONT_USE) SDF* $(SLVT_CELLS)

# -----------------------------------------------------------------------------
# Place and route: laypnr 0.25.0, pictures by OpenROAD
# -----------------------------------------------------------------------------

PNR            := laypnr
PNR_RUN         = $(PNR) -exit
PNR_VERSION    := $(shell $(PNR) -version)
PNR_DONT_USE   := $(CELL_DONT_USE)
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# The router's own commands, in procedures that replace the plain OpenROAD
# forms of flow/common/steps.tcl
ROUTER_HOOKS   := tools/hooks/router.tcl

# GDS merge of the final DEF with the cell layouts, by KLayout
STREAM_RUN      = klayout -zz -r

# -----------------------------------------------------------------------------
# Equivalence: eqcheck 0.14.0, with gatesyn's reference
# -----------------------------------------------------------------------------

EQUIV_SLICE_RUN := bash tools/eqcheck_slice.sh
EQUIV_WALL_S    ?= 600
export EQUIV_WALL_S

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

SIGNOFF        := signoff

export PLATFORM_DIR SIGNOFF_DIR THREADS ROUTER_HOOKS
