# =============================================================================
# checks.mk             Scan, unknown-state and memory BIST simulations
# =============================================================================

include tools/sim.mk

CHECKS_DIR      ?= build/checks
CHECK_SECONDS   ?= 600
SHIFT_PERIOD_NS := 10
SCAN_CHAINS     := 8

.PHONY: scan-sim-slice scan-sim-top xcheck xcheck-slice-rtl xcheck-slice-synth xcheck-slice-layout \
        xcheck-top-rtl xcheck-top-synth xcheck-top-layout bist-sim-slice bist-sim-top checks

# -----------------------------------------------------------------------------
# Netlists and models
# -----------------------------------------------------------------------------

# The newest of the given files, so that a later layout stage wins once it exists
newest = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null))

CHECK_SLICE_NETLIST ?= $(call newest,build/sgl_slice/final.v build/sgl_slice/4_place.v)
CHECK_TOP_DB        ?= $(call newest,build/sgl_walker/7_route.odb build/sgl_walker/6_grt.odb \
                                     build/sgl_walker/5_cts.odb build/sgl_walker/4_place.odb)
SLICE_SYNTH_NETLIST ?= build/sgl_slice/synth.v
TOP_SYNTH_NETLIST   ?= build/sgl_walker/synth.v

# The kit has models of the RVT cells alone, so the other flavours are
# written from them by name
CELL_MODEL_DIR   := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v
OWN_CELL_MODELS  := model/cells/ICGx1_ASAP7_75t_R.sv
MACRO_MODEL      ?= model/macro/fakeregfile_128x64.sv
CELL_MODELS      := $(CHECKS_DIR)/cells/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.tcl $(CELL_MODEL_FILES)
	@mkdir -p $(dir $@)
	tclsh scripts/cell_models.tcl $@ "$(CELL_MODEL_FILES)" "$(notdir $(basename $(OWN_CELL_MODELS)))"

GATE_MODELS = $(CELL_MODELS) $(OWN_CELL_MODELS) $(MACRO_MODEL)
RTL_MODELS  = $(OWN_CELL_MODELS) $(MACRO_MODEL)

# RTL of the top alone, for runs with the slices as netlists
SLICE_ONLY_RTL = rtl/sgl_slice.sv $(SLICE_UNITS:%=rtl/%.sv) rtl/sgl_store_ram.sv
TOP_ONLY_RTL   = $(filter-out $(SLICE_ONLY_RTL),$(TOP_RTL))

# The top's layout database written out as Verilog, into each run's own
# folder so that runs can go side by side. $(1) folder
define write_top_netlist
	@test -f "$(CHECK_TOP_DB)" || { echo "no layout database of sgl_walker"; exit 1; }
	@mkdir -p $(1)
	@echo "sgl_walker netlist from $(CHECK_TOP_DB)"
	@NETLIST_DB=$(CHECK_TOP_DB) NETLIST_OUT=$(1)/sgl_walker.v $(NETLIST_RUN) scripts/write_netlist.tcl \
	  > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
endef

define need_file
	@test -f "$(1)" || { echo "$(2): netlist $(or $(1),(none found)) is missing"; exit 1; }
endef

RUN_CHECK = bash scripts/run_check.sh
SUB_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# The tester drives clk and ring_clk from their own pins, so the top shifts
# with ring_clk in phase with clk and 2 ns either side of it
SCAN_RING_OFFSETS_NS := 0 2 -2

# The chains are traced in the netlist first. The shifts run even when the
# trace finds a fault, so that all show, and any one fails the target.
# SCAN_LENGTHS names another trace's chains.txt for the shift to expect.
# $(1) level, $(2) top module, $(3) netlists, $(4) testbench top, $(5) ring_clk
# offsets in ns, one shift run each (none: one run with clk alone)
define scan_sim
	@mkdir -p $(CHECKS_DIR)/scan_$(1)
	@echo "scan-sim-$(1): $(3)"
	@trace=0; \
	tclsh scripts/scan_chains.tcl $(2) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_$(1)/chains.txt $(3) \
	  > $(CHECKS_DIR)/scan_$(1)/chains.log 2>&1 || trace=1; \
	grep -v "^scan chains: chain [0-9]* length" $(CHECKS_DIR)/scan_$(1)/chains.log; \
	lengths=$$(awk '/^chain/ {printf "+length%s=%s +invert%s=%s ", $$2, $$4, $$2, $$8}' \
	           $(or $(SCAN_LENGTHS),$(CHECKS_DIR)/scan_$(1)/chains.txt) 2>/dev/null); \
	failed=""; \
	for offset in $(or $(strip $(5)),0); do \
	  $(RUN_CHECK) "scan-sim-$(1)$(if $(strip $(5)), (ring_clk $$offset ns))" \
	    $(CHECKS_DIR)/scan_$(1)/shift$(if $(strip $(5)),_ring$${offset}ns).log $(CHECK_SECONDS) "SCAN PASS:" "SCAN FAIL" -- \
	    $(SIM_RUN) $(SIM_GATE_FLAGS) $(GATE_MODELS) $(3) tests/scan/scan_shift.sv tests/scan/$(4).sv \
	    $(SIM_TOP) $(4) +x_start +shift_period_ns=$(SHIFT_PERIOD_NS) +ring_offset_ns=$$offset $$lengths \
	    || failed="$$failed $$offset"; \
	done; \
	if [ $$trace -ne 0 ]; then echo "scan-sim-$(1): FAIL, the chain trace found faults"; fi; \
	if [ -n "$$failed" ]; then echo "scan-sim-$(1): FAIL at ring_clk offsets (ns)$$failed"; fi; \
	test $$trace -eq 0 -a -z "$$failed"
endef

scan-sim-slice: $(CELL_MODELS)
	$(call need_file,$(CHECK_SLICE_NETLIST),scan-sim-slice)
	$(call scan_sim,slice,sgl_slice,$(CHECK_SLICE_NETLIST),scan_slice_tb)

# SCAN_TOP_NETLIST shifts a given netlist of the top in place of the one
# written from the layout database
scan-sim-top: $(CELL_MODELS)
	$(call need_file,$(CHECK_SLICE_NETLIST),scan-sim-top)
ifeq ($(SCAN_TOP_NETLIST),)
	$(call write_top_netlist,$(CHECKS_DIR)/scan_top)
	$(call scan_sim,top,sgl_walker,$(CHECKS_DIR)/scan_top/sgl_walker.v $(CHECK_SLICE_NETLIST),scan_walker_tb,\
	  $(SCAN_RING_OFFSETS_NS))
else
	$(call need_file,$(SCAN_TOP_NETLIST),scan-sim-top)
	$(call scan_sim,top,sgl_walker,$(SCAN_TOP_NETLIST) $(CHECK_SLICE_NETLIST),scan_walker_tb,$(SCAN_RING_OFFSETS_NS))
endif

# -----------------------------------------------------------------------------
# Unknown control outputs after reset
# -----------------------------------------------------------------------------

# $(1) run name, $(2) files, $(3) testbench top
define xcheck_run
	@$(RUN_CHECK) xcheck-$(1) $(CHECKS_DIR)/xcheck/$(1).log $(CHECK_SECONDS) "XCHECK PASS" "XCHECK FAIL" -- \
	  $(SIM_RUN) $(2) tests/xcheck/$(3).sv $(SIM_TOP) $(3)
endef

xcheck-slice-rtl:
	$(call xcheck_run,slice-rtl,$(RTL_MODELS) $(SLICE_RTL),xcheck_slice_tb)

xcheck-slice-synth: $(CELL_MODELS)
	$(call need_file,$(SLICE_SYNTH_NETLIST),$@)
	$(call xcheck_run,slice-synth,$(SIM_GATE_FLAGS) $(GATE_MODELS) rtl/sgl_pkg.sv $(SLICE_SYNTH_NETLIST),xcheck_slice_tb)

xcheck-slice-layout: $(CELL_MODELS)
	$(call need_file,$(CHECK_SLICE_NETLIST),$@)
	$(call xcheck_run,slice-layout,$(SIM_GATE_FLAGS) $(GATE_MODELS) rtl/sgl_pkg.sv $(CHECK_SLICE_NETLIST),xcheck_slice_tb)

xcheck-top-rtl:
	$(call xcheck_run,top-rtl,$(RTL_MODELS) $(TOP_RTL),xcheck_walker_tb)

xcheck-top-synth: $(CELL_MODELS)
	$(call need_file,$(TOP_SYNTH_NETLIST),$@)
	$(call need_file,$(SLICE_SYNTH_NETLIST),$@)
	$(call xcheck_run,top-synth,$(SIM_GATE_FLAGS) $(GATE_MODELS) rtl/sgl_pkg.sv $(TOP_SYNTH_NETLIST) \
	  $(SLICE_SYNTH_NETLIST),xcheck_walker_tb)

xcheck-top-layout: $(CELL_MODELS)
	$(call need_file,$(CHECK_SLICE_NETLIST),$@)
	$(call write_top_netlist,$(CHECKS_DIR)/xcheck)
	$(call xcheck_run,top-layout,$(SIM_GATE_FLAGS) $(GATE_MODELS) rtl/sgl_pkg.sv $(CHECKS_DIR)/xcheck/sgl_walker.v \
	  $(CHECK_SLICE_NETLIST),xcheck_walker_tb)

XCHECK_RUNS := slice-rtl slice-synth slice-layout top-rtl top-synth top-layout

# Every run goes ahead, and any failure fails the target at the end
xcheck:
	@failed=""; \
	for run in $(XCHECK_RUNS); do \
	  $(SUB_MAKE) xcheck-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "xcheck: FAIL in$$failed"; exit 1; fi; \
	echo "xcheck: PASS"

# -----------------------------------------------------------------------------
# Memory BIST on the netlists
# -----------------------------------------------------------------------------

# The top-level testbench's own file list, without the design and models
BENCH_FILES = $(filter-out rtl/% model/macro/% model/cells/%,$(shell cat tb/tb.f))

# $(1) level, $(2) design files
define bist_sim
	@$(RUN_CHECK) bist-sim-$(1) $(CHECKS_DIR)/bist_$(1)/mbist.log $(CHECK_SECONDS) "BENCH PASS" "BENCH FAIL" -- \
	  $(SIM_RUN) $(SIM_GATE_FLAGS) $(GATE_MODELS) rtl/sgl_pkg.sv $(2) $(BENCH_FILES) \
	  $(SIM_TOP) sgl_walker_tb +test=mbist; \
	status=$$?; \
	rounds=0; \
	failed=0; \
	for value in $$(sed -n 's/.*BIST round [0-9]*: done after [0-9]* polls, BIST_CTRL \([0-9a-f]*\)$$/\1/p' \
	                  $(CHECKS_DIR)/bist_$(1)/mbist.log); do \
	  rounds=$$((rounds + 1)); \
	  failed=$$((failed + ((0x$$value >> 10) & 1))); \
	done; \
	echo "bist-sim-$(1): $$rounds BIST rounds done, $$failed of them with the fail bit"; \
	test $$status -eq 0 -a $$rounds -eq 3 -a $$failed -eq 0
endef

bist-sim-slice: $(CELL_MODELS)
	$(call need_file,$(CHECK_SLICE_NETLIST),$@)
	@echo "bist-sim-slice: top RTL, slices from $(CHECK_SLICE_NETLIST)"
	$(call bist_sim,slice,$(filter-out rtl/sgl_pkg.sv,$(TOP_ONLY_RTL)) $(CHECK_SLICE_NETLIST))

bist-sim-top: $(CELL_MODELS)
	$(call need_file,$(CHECK_SLICE_NETLIST),$@)
	$(call write_top_netlist,$(CHECKS_DIR)/bist_top)
	@echo "bist-sim-top: top from $(CHECK_TOP_DB), slices from $(CHECK_SLICE_NETLIST)"
	$(call bist_sim,top,$(CHECKS_DIR)/bist_top/sgl_walker.v $(CHECK_SLICE_NETLIST))

# -----------------------------------------------------------------------------
# All of them
# -----------------------------------------------------------------------------

CHECK_RUNS := scan-sim-slice scan-sim-top xcheck bist-sim-slice bist-sim-top

checks:
	@failed=""; \
	for check in $(CHECK_RUNS); do \
	  $(SUB_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL in$$failed"; exit 1; fi; \
	echo "checks: PASS"
