# =============================================================================
# ir.mk                 Static IR drop of both levels at the stated load
# =============================================================================

IR_DIR         := $(BUILD)/ir
IR_INPUTS      := $(IR_DIR)/inputs
IR_SECONDS     ?= 1800
IR_THREADS     ?= 4
IR_SPEC        ?= doc/specification.rst
IR_CONFIG      ?= signoff/sgl_walker.toml
IR_SOURCES     ?= signoff/sgl_walker_sources.toml
IR_SDC         ?= constraints/sgl_walker.sdc
IR_TOP_SETUP   ?= flow/sgl_walker/setup.tcl
IR_SLICE_FEEDS ?= $(IR_DIR)/top/feeds

# TT corner at its nominal supply
IR_SUPPLY_VOLTS ?= 0.70
IR_LIB_FILES     = $(TT_LIB_FILES) $(MACRO_LIB_FILES)

# Input activity for the top's own cells at the timer's power
IR_ACTIVITY ?= 0.1

IR_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
IR_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) SPEC_FILE=$(IR_SPEC) SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) IR_THREADS=$(IR_THREADS)

.PHONY: ir-report ir-inputs ir-solve

ir-report:
	@$(IR_MAKE) ir-inputs
	@$(IR_MAKE) ir-solve

ir-inputs:
	@bash scripts/ir_inputs.sh $(IR_INPUTS) $(TOP_DIR) $(SLICE_DIR)

# Solves the copies that ir-inputs took last. The top runs first, because it
# writes the points at which its straps feed each slice. A level that can't
# run leaves no verdict line, and fails.
ir-solve:
	@for file in $(IR_INPUTS)/7_route.odb $(IR_INPUTS)/bumps.tsv $(IR_INPUTS)/final.odb $(IR_INPUTS)/sgl_slice_tt.lib \
	            $(IR_SPEC) $(IR_CONFIG) $(IR_SOURCES) $(IR_SDC) $(IR_TOP_SETUP); do \
	  test -f $$file || { echo "ir-report: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(IR_DIR)/top $(IR_DIR)/slice
	@rm -rf $(IR_DIR)/top.log $(IR_DIR)/slice.log $(IR_DIR)/ir_report.txt $(IR_DIR)/top/feeds
	@start=$$(date +%s); \
	$(IR_ENV) OUT_DIR=$(IR_DIR)/top FEED_DIR=$(IR_DIR)/top/feeds TOP_ODB=$(IR_INPUTS)/7_route.odb \
	  BUMPS=$(IR_INPUTS)/bumps.tsv SIGNOFF_CONFIG=$(IR_CONFIG) SOURCES_TOML=$(IR_SOURCES) \
	  TOP_SDC=$(IR_SDC) TOP_SETUP=$(IR_TOP_SETUP) \
	  IR_ACTIVITY=$(IR_ACTIVITY) LIB_FILES="$(IR_LIB_FILES) $(IR_INPUTS)/sgl_slice_tt.lib" \
	  timeout --kill-after=10 $(IR_SECONDS) $(PNR_RUN) scripts/ir_top.tcl > $(IR_DIR)/top.log 2>&1; \
	top_status=$$?; \
	top_seconds=$$(( $$(date +%s) - start )); \
	$(IR_ENV) OUT_DIR=$(IR_DIR)/slice FEED_DIR=$(IR_SLICE_FEEDS) SLICE_ODB=$(IR_INPUTS)/final.odb \
	  LIB_FILES="$(IR_LIB_FILES)" \
	  timeout --kill-after=10 $(IR_SECONDS) $(PNR_RUN) scripts/ir_slice.tcl > $(IR_DIR)/slice.log 2>&1; \
	slice_status=$$?; \
	grep -h -E "^(Resistance|Load|Bumps|Own cells|IR |Error)" $(IR_DIR)/top.log $(IR_DIR)/slice.log \
	  | tee $(IR_DIR)/ir_report.txt; \
	echo "ir-report: top $$top_seconds s, exit $$top_status; slice $$(( $$(date +%s) - start - top_seconds )) s, exit $$slice_status"; \
	test $$top_status -eq 0 && grep -q "^IR top PASS$$" $(IR_DIR)/top.log \
	  && test $$slice_status -eq 0 && grep -q "^IR slice PASS$$" $(IR_DIR)/slice.log \
	  || { echo "ir-report: FAIL"; exit 1; }; \
	echo "ir-report: PASS"
