# =============================================================================
# own.mk                Flat timing, clock trees and the top's floorplan
# =============================================================================

OWN_DIR      ?= $(BUILD)/own
OWN_SECONDS  ?= 3600
OPENROAD_RUN  = openroad -no_init -no_splash -threads 4 -exit
STA_RUN       = sta -no_init -no_splash -threads 1 -exit

# Every check reads copies of one matching pair of routed levels, taken
# when it starts, so that a level rebuilt meanwhile can't mix into it
OWN_INPUTS        := $(OWN_DIR)/inputs
OWN_TOP_DEF       := $(OWN_INPUTS)/7_route.def
OWN_SLICE_NETLIST := $(OWN_INPUTS)/final.v
OWN_SLICE_SPEF    := $(OWN_INPUTS)/final.spef
OWN_SLICE_LEF     := $(OWN_INPUTS)/sgl_slice.lef
OWN_SLICE_VIEW     = $(OWN_INPUTS)/sgl_slice_$(1).lib
OWN_SPEC          ?= doc/specification.rst
OWN_MAKE           = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_COPY           = bash scripts/layout_inputs.sh $(OWN_INPUTS) $(TOP_DIR) $(SLICE_DIR)

own_libs = $(call corner_libs,$(1)) $(MACRO_LIB_FILES)
own_need = @for file in $(1); do test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done

OWN_LAYOUT_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(OWN_SLICE_LEF)"

.PHONY: flat-timing clock-report clock-insertion check-floorplan-top own-netlists

# -----------------------------------------------------------------------------
# Netlists and parasitics of the routed levels
# -----------------------------------------------------------------------------

# The top's flow writes neither, so both come from its routed DEF here
$(OWN_DIR)/top/sgl_walker.spef: $(OWN_TOP_DEF) $(OWN_SLICE_LEF) scripts/top_parasitics.tcl $(PLATFORM_DIR)/setRC.tcl
	@mkdir -p $(OWN_DIR)/top
	@echo "sgl_walker: netlist and parasitics of $(OWN_TOP_DEF)"
	@$(OWN_LAYOUT_ENV) PLATFORM_DIR=$(PLATFORM_DIR) TOP_DEF=$(OWN_TOP_DEF) OUT_DIR=$(OWN_DIR)/top \
	  timeout $(OWN_SECONDS) $(OPENROAD_RUN) scripts/top_parasitics.tcl > $(OWN_DIR)/top/extract.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/top/extract.log; rm -f $@; exit 1; }

$(OWN_DIR)/top/sgl_walker.v: $(OWN_DIR)/top/sgl_walker.spef ;

# Fill and tap cells have no timing view
NO_FILL = sed -E '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d'

$(OWN_DIR)/netlists/sgl_walker.v: $(OWN_DIR)/top/sgl_walker.v
	@mkdir -p $(dir $@)
	@$(NO_FILL) $< > $@

$(OWN_DIR)/netlists/sgl_slice.v: $(OWN_SLICE_NETLIST)
	@mkdir -p $(dir $@)
	@$(NO_FILL) $< > $@

OWN_TOP_NETLIST := $(OWN_DIR)/netlists/sgl_walker.v
OWN_TOP_SPEF    := $(OWN_DIR)/top/sgl_walker.spef
OWN_SLICE_CELLS := $(OWN_DIR)/netlists/sgl_slice.v

own-netlists: $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) $(OWN_SLICE_CELLS)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

FLAT_DIR      := $(OWN_DIR)/flat
FLAT_SESSIONS ?= func_SS func_FF shift_SS shift_FF
FLAT_SDC      ?= constraints/sgl_walker.sdc

# The multicycle paths' endpoints are counted with the slices as macros too,
# as sign-off times them, and must match the flat count of func_SS
FLAT_MACRO_SESSION := macro_func_SS

# Each mode and corner in a session of its own, all side by side. The timer
# reads its script as it goes, so each run reads a copy of its own.
flat-timing:
	@$(OWN_COPY)
	@$(OWN_MAKE) own-netlists
	$(call own_need,$(FLAT_SDC))
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.log) $(FLAT_DIR)/$(FLAT_MACRO_SESSION).log
	@cp scripts/flat_timing.tcl scripts/macro_exceptions.tcl scripts/exception_count.tcl $(FLAT_DIR)
	@echo "flat-timing: top $(OWN_TOP_DEF), slices $(OWN_SLICE_NETLIST), $(FLAT_SDC)"
	@start=$$(date +%s); \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; \
	  corner=$${session#*_}; \
	  case $$corner in SS) libs="$(call own_libs,SS)";; FF) libs="$(call own_libs,FF)";; *) libs="";; esac; \
	  ( SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner LIB_FILES="$$libs" \
	    SLICE_NETLIST=$(OWN_SLICE_CELLS) TOP_NETLIST=$(OWN_TOP_NETLIST) \
	    TOP_SPEF=$(OWN_TOP_SPEF) SLICE_SPEF=$(OWN_SLICE_SPEF) SDC_FILE=$(FLAT_SDC) \
	    EXCEPTION_SCRIPT=$(FLAT_DIR)/exception_count.tcl \
	    timeout --kill-after=10 $(OWN_SECONDS) $(STA_RUN) $(FLAT_DIR)/flat_timing.tcl; echo "EXIT $$?" ) \
	    > $(FLAT_DIR)/$$session.log 2>&1 & \
	done; \
	( SIGNOFF_MODE=func TIMING_CORNER=SS LIB_FILES="$(call own_libs,SS) $(call OWN_SLICE_VIEW,ss)" \
	  TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) SDC_FILE=$(FLAT_SDC) \
	  EXCEPTION_SCRIPT=$(FLAT_DIR)/exception_count.tcl \
	  timeout --kill-after=10 $(OWN_SECONDS) $(STA_RUN) $(FLAT_DIR)/macro_exceptions.tcl; echo "EXIT $$?" ) \
	  > $(FLAT_DIR)/$(FLAT_MACRO_SESSION).log 2>&1 & \
	wait; \
	echo "flat-timing: sessions took $$(( $$(date +%s) - start )) s"; \
	tclsh scripts/session_verdict.tcl flat $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.log) $(FLAT_DIR)/$(FLAT_MACRO_SESSION).log

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

CLOCK_DIR      := $(OWN_DIR)/clock
CLOCK_SESSIONS ?= slice_SS slice_FF top_SS top_FF

# Each level and corner in a session of its own, all side by side
clock-report:
	@$(OWN_COPY)
	@$(OWN_MAKE) own-netlists
	$(call own_need,$(OWN_SPEC))
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_SESSIONS:%=$(CLOCK_DIR)/%.log)
	@cp scripts/clock_report.tcl $(CLOCK_DIR)/clock_report.tcl
	@echo "clock-report: top $(OWN_TOP_DEF), slice $(OWN_SLICE_NETLIST), targets of $(OWN_SPEC)"
	@start=$$(date +%s); \
	for session in $(CLOCK_SESSIONS); do \
	  level=$${session%_*}; \
	  corner=$${session#*_}; \
	  case $$corner in SS) libs="$(call own_libs,SS)"; view=$(call OWN_SLICE_VIEW,ss);; \
	                   FF) libs="$(call own_libs,FF)"; view=$(call OWN_SLICE_VIEW,ff);; *) libs="";; esac; \
	  case $$level in \
	    slice) design="$(OWN_SLICE_CELLS) $(OWN_SLICE_SPEF) constraints/sgl_slice.sdc";; \
	    *)     design="$(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) constraints/sgl_walker.sdc"; libs="$$libs $$view";; \
	  esac; \
	  set -- $$design; \
	  ( CLOCK_LEVEL=$$level TIMING_CORNER=$$corner LIB_FILES="$$libs" NETLIST=$$1 SPEF=$$2 SDC_FILE=$$3 \
	    SPEC_FILE=$(OWN_SPEC) \
	    timeout --kill-after=10 $(OWN_SECONDS) $(STA_RUN) $(CLOCK_DIR)/clock_report.tcl; echo "EXIT $$?" ) \
	    > $(CLOCK_DIR)/$$session.log 2>&1 & \
	done; \
	wait; \
	echo "clock-report: sessions took $$(( $$(date +%s) - start )) s"; \
	tclsh scripts/session_verdict.tcl clock $(CLOCK_SESSIONS:%=$(CLOCK_DIR)/%.log)

# -----------------------------------------------------------------------------
# Clock insertion on sign-off's netlist and parasitics
# -----------------------------------------------------------------------------

INSERTION_DIR     := $(OWN_DIR)/clock_insertion
INSERTION_CORNERS := ss tt ff
INSERTION_SIGNOFF ?= $(HANDOFF_TOP_SIGNOFF)

# $(1) corner, with the kit's libraries and the slice's view of that corner
insertion_session = ( TIMING_CORNER=$(call handoff_corner,$(1)) \
  LIB_FILES="$(call own_libs,$(call handoff_corner,$(1))) $(SLICE_DIR)/views/sgl_slice_$(1).lib" \
  NETLIST=$(INSERTION_SIGNOFF)/layout/final.v SPEF=$(call handoff_spef,$(INSERTION_SIGNOFF),$(1)) \
  SDC_FILE=$(HANDOFF_TOP_SDC) \
  timeout --kill-after=10 $(OWN_SECONDS) $(STA_RUN) $(INSERTION_DIR)/clock_insertion.tcl; echo "EXIT $$?" ) \
  > $(INSERTION_DIR)/$(1).log 2>&1 &

# Each corner in a session of its own, all side by side. A session passes
# with a clean exit, no FAIL line and one line for each clock.
clock-insertion:
	@mkdir -p $(INSERTION_DIR)
	@rm -f $(INSERTION_CORNERS:%=$(INSERTION_DIR)/%.log) $(INSERTION_DIR)/summary.txt
	@cp scripts/clock_insertion.tcl $(INSERTION_DIR)/clock_insertion.tcl
	@echo "clock-insertion: netlist and parasitics of $(INSERTION_SIGNOFF), $(HANDOFF_TOP_SDC)"
	@start=$$(date +%s); \
	$(foreach corner,$(INSERTION_CORNERS),$(call insertion_session,$(corner))) \
	wait; \
	echo "clock-insertion: sessions took $$(( $$(date +%s) - start )) s"; \
	status=0; \
	for corner in $(INSERTION_CORNERS); do \
	  log=$(INSERTION_DIR)/$$corner.log; \
	  grep "^FAIL" $$log; \
	  if ! grep -qx "EXIT 0" $$log || grep -q "^FAIL" $$log || test $$(grep -c "^INSERTION" $$log) -ne 2; then \
	    echo "clock-insertion: FAIL, corner $$corner, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || exit 1; \
	{ echo "# Written by make clock-insertion (scripts/clock_insertion.tcl) on $(INSERTION_SIGNOFF), times in ps"; \
	  grep -m1 "^# *Corner" $(INSERTION_DIR)/$(firstword $(INSERTION_CORNERS)).log; \
	  for corner in $(INSERTION_CORNERS); do grep "^INSERTION" $(INSERTION_DIR)/$$corner.log; done; \
	} > $(INSERTION_DIR)/summary.txt.new && mv $(INSERTION_DIR)/summary.txt.new $(INSERTION_DIR)/summary.txt; \
	cat $(INSERTION_DIR)/summary.txt

# -----------------------------------------------------------------------------
# Top floorplan
# -----------------------------------------------------------------------------

check-floorplan-top:
	@$(OWN_COPY)
	@mkdir -p $(OWN_DIR)/floorplan
	@start=$$(date +%s); \
	$(OWN_LAYOUT_ENV) FLOW_DIR=flow TOP_DEF=$(OWN_TOP_DEF) SLICE_NETLIST=$(OWN_SLICE_NETLIST) \
	  timeout --kill-after=10 $(OWN_SECONDS) $(OPENROAD_RUN) scripts/check_floorplan_top.tcl \
	  > $(OWN_DIR)/floorplan/check.log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|Channels|Slice pins|Pins|Signal|Supply|Spine|Vt mix|TOP FLOORPLAN)" $(OWN_DIR)/floorplan/check.log; \
	echo "check-floorplan-top: $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 && grep -q "^TOP FLOORPLAN CHECK PASSED" $(OWN_DIR)/floorplan/check.log
