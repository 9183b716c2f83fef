# =============================================================================
# Makefile              Build of the SGL walker, slice and top
# =============================================================================

include tools/tools.mk
-include mk/model.mk

BUILD     := build
SLICE_DIR := $(BUILD)/sgl_slice
TOP_DIR   := $(BUILD)/sgl_walker

RTL_FILES ?= rtl/sgl_pkg.sv $(filter-out rtl/sgl_pkg.sv,$(wildcard rtl/*.sv))
SLICE_RTL ?= $(RTL_FILES)
TOP_RTL   ?= $(RTL_FILES)

SLICE_VIEW  := $(SLICE_DIR)/sgl_slice_ss.lib

SLICE_UNITS := sgl_fetch sgl_decode sgl_desc_store sgl_cmd_ctx sgl_xlt_tags sgl_release
TOP_UNITS   := sgl_cpl_router sgl_req_arb sgl_dma_merge sgl_spine_merge sgl_merge_turn sgl_row_buffer \
               sgl_ring_node sgl_mbist sgl_reset_tree

.PHONY: all synth-slice floorplan-slice pdn-slice place-slice ci-place-slice \
        check-floorplan-slice abstract-slice early-slice synth-top floorplan-top pdn-top place-top early-top clean-slice clean-top

all: place-slice

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth-slice: $(SLICE_DIR)/synth.v

$(SLICE_DIR)/synth.v: $(SLICE_RTL) constraints/sgl_slice.sdc $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $(SLICE_DIR)/logs
	@echo "sgl_slice: synthesis"
	@DESIGN=sgl_slice OUT_DIR=$(SLICE_DIR) SDC_FILE=constraints/sgl_slice.sdc \
	RTL_FILES="$(SLICE_RTL)" LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	DONT_USE="$(SYNTH_DONT_USE) $(EXTRA_DONT_USE)" KEEP_MODULES="$(SLICE_UNITS)" \
	$(SYNTH_RUN) > $(SLICE_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/1_synth.log; exit 1)
	@grep -h "FLOW-040" $(SLICE_DIR)/logs/1_synth.log

synth-top: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.v: $(TOP_RTL) constraints/sgl_walker.sdc $(SYNTH_SCRIPT) tools/tools.mk $(SLICE_DIR)/sgl_slice.lef
	@mkdir -p $(TOP_DIR)/logs
	@echo "sgl_walker: synthesis"
	@DESIGN=sgl_walker OUT_DIR=$(TOP_DIR) SDC_FILE=constraints/sgl_walker.sdc \
	RTL_FILES="$(TOP_RTL)" LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(SLICE_VIEW)" \
	DONT_USE="$(SYNTH_DONT_USE) $(EXTRA_DONT_USE)" KEEP_MODULES="$(TOP_UNITS)" \
	$(SYNTH_RUN) > $(TOP_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1)
	@grep -h "FLOW-040" $(TOP_DIR)/logs/1_synth.log

# -----------------------------------------------------------------------------
# Slice layout
# -----------------------------------------------------------------------------

SLICE_ENV = DESIGN=sgl_slice BUILD_DIR=$(SLICE_DIR) FLOW_DIR=flow SDC_FILE=constraints/sgl_slice.sdc \
            TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
            LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
            PNR_DONT_USE="$(PNR_DONT_USE) $(EXTRA_DONT_USE)"

# $(1) stage script, $(2) input, $(3) log name
define slice_stage
	@mkdir -p $(SLICE_DIR)/logs
	@echo "sgl_slice: $(1)"
	@$(SLICE_ENV) STAGE_IN=$(2) $(PNR_RUN) flow/sgl_slice/$(1).tcl > $(SLICE_DIR)/logs/$(3).log 2>&1 \
	  || (tail -30 $(SLICE_DIR)/logs/$(3).log; exit 1)
endef

floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
pdn-slice:       $(SLICE_DIR)/3_pdn.odb
place-slice:     $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/4_place.png

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/synth.v flow/sgl_slice/floorplan.tcl flow/sgl_slice/setup.tcl \
                              flow/common/read.tcl flow/common/util.tcl
	$(call slice_stage,floorplan,$<,2_floorplan)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_floorplan.odb flow/sgl_slice/pdn.tcl
	$(call slice_stage,pdn,$<,3_pdn)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/3_pdn.odb flow/sgl_slice/place.tcl flow/common/checks.tcl
	$(call slice_stage,place,$<,4_place)

$(SLICE_DIR)/4_place.png: $(SLICE_DIR)/4_place.odb flow/common/picture.tcl
	@DEF=$(SLICE_DIR)/4_place.def IMAGE=$@ TECH_LEF="$(TECH_LEF)" \
	LEFS="$(CELL_LEFS) $(MACRO_LEFS)" $(PICTURE_RUN) flow/common/picture.tcl > $(SLICE_DIR)/logs/4_picture.log 2>&1

abstract-slice: $(SLICE_DIR)/sgl_slice.lef

$(SLICE_DIR)/sgl_slice.lef: $(SLICE_DIR)/4_place.odb flow/sgl_slice/abstract.tcl
	$(call slice_stage,abstract,$<,5_abstract)

# -----------------------------------------------------------------------------
# Top layout, with the slice's abstract
# -----------------------------------------------------------------------------

TOP_ENV = DESIGN=sgl_walker BUILD_DIR=$(TOP_DIR) FLOW_DIR=flow SDC_FILE=constraints/sgl_walker.sdc \
          TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(SLICE_DIR)/sgl_slice.lef" \
          LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(SLICE_VIEW)" \
          PNR_DONT_USE="$(PNR_DONT_USE) $(EXTRA_DONT_USE)"

define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@echo "sgl_walker: $(1)"
	@$(TOP_ENV) STAGE_IN=$(2) $(PNR_RUN) flow/sgl_walker/$(1).tcl > $(TOP_DIR)/logs/$(3).log 2>&1 \
	  || (tail -30 $(TOP_DIR)/logs/$(3).log; exit 1)
endef

floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top:       $(TOP_DIR)/3_pdn.odb
place-top:     $(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.png

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/synth.v flow/sgl_walker/floorplan.tcl flow/sgl_walker/setup.tcl \
                            flow/sgl_walker/pin_order.tcl flow/common/read.tcl flow/common/util.tcl
	$(call top_stage,floorplan,$<,2_floorplan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/sgl_walker/pdn.tcl
	$(call top_stage,pdn,$<,3_pdn)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb flow/sgl_walker/place.tcl flow/common/checks.tcl
	$(call top_stage,place,$<,4_place)

$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.odb flow/common/picture.tcl
	@DEF=$(TOP_DIR)/4_place.def IMAGE=$@ TECH_LEF="$(TECH_LEF)" \
	LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(SLICE_DIR)/sgl_slice.lef" $(PICTURE_RUN) flow/common/picture.tcl \
	  > $(TOP_DIR)/logs/4_picture.log 2>&1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan-slice: $(SLICE_DIR)/4_place.odb
	@$(SLICE_ENV) STAGE_IN=$< $(PNR_RUN) scripts/check_floorplan.tcl | grep -v "^read \|ODB-0227\|^generated-by"

# The slice flow through placement with its checks, as CI runs it
ci-place-slice: place-slice check-floorplan-slice

early-slice: $(SLICE_DIR)/4_place.odb
	$(SIGNOFF) run signoff/sgl_slice.toml --early $(SLICE_DIR)/4_place.def

early-top: $(TOP_DIR)/4_place.odb
	$(SIGNOFF) run signoff/sgl_walker.toml --early $(TOP_DIR)/4_place.def

clean-slice:
	rm -rf $(SLICE_DIR)

clean-top:
	rm -rf $(TOP_DIR)
