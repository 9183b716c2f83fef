# =============================================================================
# ir.mk                 Static IR drop of both levels at the stated load
# =============================================================================

IR_DIR         := $(BUILD)/ir
IR_INPUTS      := $(IR_DIR)/inputs
IR_SECONDS     ?= 1800
IR_THREADS     ?= 4
IR_LOAD        ?= 1.25
IR_OUT         := $(IR_DIR)/load_$(IR_LOAD)
IR_SPEC        ?= doc/specification.rst
IR_CONFIG      ?= signoff/sgl_walker.toml
IR_SOURCES     ?= signoff/sgl_walker_sources.toml
IR_SDC         ?= constraints/sgl_walker.sdc
IR_TOP_SETUP   ?= flow/sgl_walker/setup.tcl
IR_SLICE_FEEDS ?= $(IR_OUT)/top/feeds

# Sign-off run of the slice, whose power check gives each instance its
# workload power
IR_SLICE_SIGNOFF ?= build/signoff/sgl_slice

# TT corner at its nominal supply
IR_SUPPLY_VOLTS ?= 0.70
IR_LIB_FILES     = $(TT_LIB_FILES) $(MACRO_LIB_FILES)

# Input activity for the top's own cells at the timer's power
IR_ACTIVITY ?= 0.1

# Both levels are solved by OpenROAD, whose solver sign-off runs. The
# router's own solver spreads a block's current evenly over the vias on its
# pins, and read the top's drop at the slices 37% under sign-off's on VDD.
IR_RUN  = openroad -no_init -no_splash -exit
IR_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
IR_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) SPEC_FILE=$(IR_SPEC) SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) IR_THREADS=$(IR_THREADS) \
          IR_LOAD=$(IR_LOAD) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
          MACRO_LEFS="$(MACRO_LEFS) $(IR_INPUTS)/sgl_slice.lef"

.PHONY: ir-report ir-inputs ir-solve

ir-report:
	@$(IR_MAKE) ir-inputs
	@$(IR_MAKE) ir-solve

ir-inputs:
	@bash scripts/ir_inputs.sh $(IR_INPUTS) $(TOP_DIR) $(SLICE_DIR)

# Solves the copies that ir-inputs took last, at IR_LOAD times the full-load
# power (1.25, or 1.0 as sign-off reads it). The top runs first, because it
# writes the points at which its straps feed each slice and its drop there,
# for the sum of both levels. A level that can't run leaves no verdict line,
# and fails.
ir-solve:
	@for file in $(IR_INPUTS)/7_route.def $(IR_INPUTS)/bumps.tsv $(IR_INPUTS)/final.def $(IR_INPUTS)/sgl_slice.lef \
	            $(IR_INPUTS)/sgl_slice_tt.lib $(IR_SPEC) $(IR_CONFIG) $(IR_SOURCES) $(IR_SDC) $(IR_TOP_SETUP) \
	            $(IR_SLICE_SIGNOFF)/report.json $(IR_SLICE_SIGNOFF)/power/instances.tsv; do \
	  test -f $$file || { echo "ir-report: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(IR_OUT)/top $(IR_OUT)/slice
	@rm -rf $(IR_OUT)/power.log $(IR_OUT)/top.log $(IR_OUT)/slice.log $(IR_OUT)/ir_report.txt \
	        $(IR_OUT)/top/feeds $(IR_OUT)/top/timer_power.tsv
	@start=$$(date +%s); \
	$(IR_ENV) OUT_DIR=$(IR_OUT)/top LEVEL_DEF=$(IR_INPUTS)/7_route.def LEVEL_SDC=$(IR_SDC) \
	  IR_ACTIVITY=$(IR_ACTIVITY) TIMER_POWER=$(IR_OUT)/top/timer_power.tsv \
	  LIB_FILES="$(IR_LIB_FILES) $(IR_INPUTS)/sgl_slice_tt.lib" \
	  timeout --kill-after=10 $(IR_SECONDS) $(IR_RUN) scripts/ir_power.tcl > $(IR_OUT)/power.log 2>&1; \
	power_status=$$?; \
	$(IR_ENV) OUT_DIR=$(IR_OUT)/top FEED_DIR=$(IR_OUT)/top/feeds TOP_DEF=$(IR_INPUTS)/7_route.def \
	  BUMPS=$(IR_INPUTS)/bumps.tsv SIGNOFF_CONFIG=$(IR_CONFIG) SOURCES_TOML=$(IR_SOURCES) \
	  TOP_SETUP=$(IR_TOP_SETUP) TIMER_POWER=$(IR_OUT)/top/timer_power.tsv \
	  LIB_FILES="$(IR_LIB_FILES) $(IR_INPUTS)/sgl_slice_tt.lib" \
	  timeout --kill-after=10 $(IR_SECONDS) $(IR_RUN) scripts/ir_top.tcl > $(IR_OUT)/top.log 2>&1; \
	top_status=$$?; \
	top_seconds=$$(( $$(date +%s) - start )); \
	$(IR_ENV) OUT_DIR=$(IR_OUT)/slice FEED_DIR=$(IR_SLICE_FEEDS) SLICE_DEF=$(IR_INPUTS)/final.def \
	  SLICE_GDS=$(SLICE_DIR)/final.gds SLICE_SIGNOFF=$(IR_SLICE_SIGNOFF) LIB_FILES="$(IR_LIB_FILES)" \
	  timeout --kill-after=10 $(IR_SECONDS) $(IR_RUN) scripts/ir_slice.tcl > $(IR_OUT)/slice.log 2>&1; \
	slice_status=$$?; \
	grep -h -E "^(Resistance|Load|Bumps|Timer|Own cells|IR |Error)" $(IR_OUT)/power.log $(IR_OUT)/top.log \
	  $(IR_OUT)/slice.log | tee $(IR_OUT)/ir_report.txt; \
	echo "ir-report: power and top $$top_seconds s, exit $$power_status and $$top_status;" \
	     "slice $$(( $$(date +%s) - start - top_seconds )) s, exit $$slice_status"; \
	test $$power_status -eq 0 && test $$top_status -eq 0 && grep -q "^IR top PASS$$" $(IR_OUT)/top.log \
	  && test $$slice_status -eq 0 && grep -q "^IR slice PASS$$" $(IR_OUT)/slice.log \
	  || { echo "ir-report: FAIL"; exit 1; }; \
	echo "ir-report: PASS"
