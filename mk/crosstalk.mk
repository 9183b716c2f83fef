# =============================================================================
# crosstalk.mk          Slack of both levels at the coupling bounds
# =============================================================================

CROSSTALK_DIR      ?= $(OWN_DIR)/crosstalk
CROSSTALK_JOBS     ?= 2
CROSSTALK_SECONDS  ?= $(OWN_SECONDS)
CROSSTALK_SESSIONS ?= top_func_SS top_shift_SS top_func_FF top_shift_FF \
                      slice_func_SS slice_shift_SS slice_func_FF slice_shift_FF

# Setup at SS counts every coupling capacitance twice, for a neighbour that
# switches the other way, and hold at FF counts none, for one that switches
# the same way
SETUP_COUPLING ?= 2
HOLD_COUPLING  ?= 0

CROSSTALK_SDC = $(if $(filter top,$(1)),constraints/sgl_walker.sdc,constraints/sgl_slice.sdc)

# Two-node entries of the *CAP sections, in fF, summed over every net's own section
COUPLING_COUNT = awk '/^\*C_UNIT/ {scale = ($$3 == "PF") ? 1000 * $$2 : $$2} \
                      /^\*CAP/ {cap = 1; next} /^\*(RES|END|CONN)/ {cap = 0} \
                      cap && NF == 4 {count++; coupled += $$4 * scale} cap && NF == 3 {grounded += $$3 * scale} \
                      END {printf "%s: %d coupling entries, %.0f fF coupled, %.0f fF to ground\n", \
                           FILENAME, count, coupled, grounded; exit (count == 0)}'

.PHONY: crosstalk

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# A session is named LEVEL_MODE_CORNER. Its log always ends in its exit
# status, so that the verdict below sees a crash or a time-out.
session_part = $(word $(1),$(subst _, ,$*))

$(CROSSTALK_DIR)/%.log: FORCE
	@echo "crosstalk: $* started at $$(date +%H:%M:%S)"
	@( CROSSTALK_LEVEL=$(call session_part,1) SIGNOFF_MODE=$(call session_part,2) \
	   TIMING_CORNER=$(call session_part,3) LIB_FILES="$(call own_libs,$(call session_part,3))" \
	   COUPLING_FACTOR=$(if $(filter SS,$(call session_part,3)),$(SETUP_COUPLING),$(HOLD_COUPLING)) \
	   SLICE_NETLIST=$(OWN_SLICE_CELLS) SLICE_SPEF=$(OWN_SLICE_SPEF) \
	   TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) SDC_FILE=$(call CROSSTALK_SDC,$(call session_part,1)) \
	   timeout --kill-after=10 $(CROSSTALK_SECONDS) $(STA_RUN) $(CROSSTALK_DIR)/crosstalk.tcl; echo "EXIT $$?" ) \
	  > $@ 2>&1
	@echo "crosstalk: $* ended at $$(date +%H:%M:%S)"

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

crosstalk:
	@$(OWN_COPY)
	@$(OWN_MAKE) own-netlists
	$(call own_need,$(OWN_SLICE_CELLS) $(OWN_SLICE_SPEF) $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) \
	                constraints/sgl_slice.sdc constraints/sgl_walker.sdc)
	@for spef in $(OWN_SLICE_SPEF) $(OWN_TOP_SPEF); do \
	  $(COUPLING_COUNT) $$spef || { echo "crosstalk: FAIL, $$spef holds no coupling capacitance"; exit 1; }; \
	done
	@mkdir -p $(CROSSTALK_DIR)
	@rm -f $(CROSSTALK_DIR)/*.log
	@cp scripts/crosstalk.tcl $(CROSSTALK_DIR)/crosstalk.tcl
	@echo "crosstalk: top $(OWN_TOP_DEF), slices $(OWN_SLICE_NETLIST), coupling x$(SETUP_COUPLING) setup, x$(HOLD_COUPLING) hold"
	@$(OWN_MAKE) -j $(CROSSTALK_JOBS) $(CROSSTALK_SESSIONS:%=$(CROSSTALK_DIR)/%.log)
	@tclsh scripts/session_verdict.tcl crosstalk $(CROSSTALK_SESSIONS:%=$(CROSSTALK_DIR)/%.log)
