# =============================================================================
# ci.mk                 Checks run on every landing
# =============================================================================

CI_DIR             := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

# The top is judged early on its placed DEF, or on its synthesized netlist
# (CI_TOP_EARLY=$(TOP_DIR)/synth.v CI_TOP_EARLY_TARGET=synth-top) where its
# placement takes too long for CI
CI_TOP_EARLY        ?= $(TOP_DIR)/4_place.def
CI_TOP_EARLY_TARGET ?= place-top

.PHONY: ci equiv-slice

# -----------------------------------------------------------------------------
# Equivalence of the placed slice with its RTL
# -----------------------------------------------------------------------------

equiv-slice: $(SLICE_DIR)/4_place.odb
	@echo "sgl_slice: equivalence of the placed netlist"
	@NETLIST=$(SLICE_DIR)/4_place.v HINTS=$(SLICE_DIR)/stages WORK=$(SLICE_DIR)/equiv \
	RTL_FILES="$(SLICE_RTL)" LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	$(EQUIV_SLICE_RUN)

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# Each step makes what it reads, so a step never judges an output that an
# earlier, failed step left behind
CI_MAKE = $(MAKE) --no-print-directory

ci:
	@bash scripts/ci.sh $(CI_DIR) \
	  function-slice  "$(SIGNOFF) run signoff/sgl_slice.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) \
	                   --out $(CI_DIR)/function_slice" \
	  function-top    "$(SIGNOFF) run signoff/sgl_walker.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) \
	                   --out $(CI_DIR)/function_top" \
	  place-slice     "$(CI_MAKE) place-slice" \
	  equiv-slice     "$(CI_MAKE) equiv-slice" \
	  early-slice     "$(CI_MAKE) place-slice && \
	                   $(SIGNOFF) run signoff/sgl_slice.toml --early $(SLICE_DIR)/4_place.def --out $(CI_DIR)/early_slice" \
	  early-top       "$(CI_MAKE) views-slice $(CI_TOP_EARLY_TARGET) && \
	                   $(SIGNOFF) run signoff/sgl_walker.toml --early $(CI_TOP_EARLY) --out $(CI_DIR)/early_top" \
	  floorplan-slice "$(CI_MAKE) check-floorplan-slice"
