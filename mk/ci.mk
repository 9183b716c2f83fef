# =============================================================================
# ci.mk                 Checks run on every landing
# =============================================================================

CI_DIR             := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The two function lanes share the machine with the layout lane. The top's
# took 1,432 s at six cores in the last run of two lanes, the slice's 940 s
# and the layout lane's steps 899 s together.
CI_TOP_JOBS        ?= 6
CI_SLICE_JOBS      ?= 4

# The top is judged early on its placed DEF, or on its synthesized netlist
# (CI_TOP_EARLY=$(TOP_DIR)/synth.v CI_TOP_EARLY_TARGET=synth-top) where its
# placement takes too long for CI
CI_TOP_EARLY        ?= $(TOP_DIR)/4_place.def
CI_TOP_EARLY_TARGET ?= place-top

.PHONY: ci equiv-slice

# -----------------------------------------------------------------------------
# Equivalence of the placed slice with its RTL
# -----------------------------------------------------------------------------

# The reference leaves x where a context number of 12 to 15 would read past
# the end of a table, and the equivalence job takes those x as free to
# choose. The range proof shows that no context register holds such a number
# after reset, which makes the two equal.
equiv-slice: $(SLICE_DIR)/4_place.odb
	@echo "sgl_slice: equivalence of the placed netlist"
	@NETLIST=$(SLICE_DIR)/4_place.v HINTS=$(SLICE_DIR)/stages WORK=$(SLICE_DIR)/equiv \
	RTL_FILES="$(SLICE_RTL)" LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	$(EQUIV_SLICE_RUN)
	@echo "sgl_slice: context numbers in range"
	@WORK=$(SLICE_DIR)/ctx_range RTL_FILES="$(SLICE_RTL)" LIB_FILES="$(SS_LIB_FILES) $(MACRO_LIB_FILES)" \
	PROPERTIES=tests/formal/sgl_ctx_range.sv bash scripts/ctx_range.sh

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# Each step makes what it reads, so a step never judges an output that an
# earlier, failed step left behind
CI_MAKE = $(MAKE) --no-print-directory

# Three lanes side by side: the sign-off command's function checks of each
# level (the slice's with the unit testbenches), and the layout steps with
# their checks
ci:
	@bash scripts/ci.sh $(CI_DIR) \
	  function-top    "$(SIGNOFF) run signoff/sgl_walker.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_TOP_JOBS) \
	                   --out $(CI_DIR)/function_top" \
	  :: \
	  function-slice  "$(SIGNOFF) run signoff/sgl_slice.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SLICE_JOBS) \
	                   --out $(CI_DIR)/function_slice" \
	  unit            "$(CI_MAKE) unit" \
	  :: \
	  place-slice     "$(CI_MAKE) place-slice" \
	  floorplan-slice "$(CI_MAKE) check-floorplan-slice" \
	  early-slice     "$(CI_MAKE) place-slice && \
	                   $(SIGNOFF) run signoff/sgl_slice.toml --early $(SLICE_DIR)/4_place.def --out $(CI_DIR)/early_slice" \
	  equiv-slice     "$(CI_MAKE) equiv-slice" \
	  early-top       "$(CI_MAKE) views-slice $(CI_TOP_EARLY_TARGET) && \
	                   $(SIGNOFF) run signoff/sgl_walker.toml --early $(CI_TOP_EARLY) --out $(CI_DIR)/early_top"
