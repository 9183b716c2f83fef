# =============================================================================
# Makefile              Build of the SGL walker, slice and top
# =============================================================================

include tools/tools.mk
-include mk/model.mk

BUILD     := build
SLICE_DIR := $(BUILD)/sgl_slice
TOP_DIR   := $(BUILD)/sgl_walker

RTL_FILES ?= rtl/sgl_pkg.sv $(filter-out rtl/sgl_pkg.sv,$(wildcard rtl/*.sv))
SLICE_RTL ?= $(filter-out rtl/sgl_walker.sv $(TOP_UNITS:%=rtl/%.sv),$(RTL_FILES))
TOP_RTL   ?= $(RTL_FILES)

SLICE_VIEW  := $(SLICE_DIR)/sgl_slice_ss.lib

SLICE_UNITS := sgl_fetch sgl_decode sgl_desc_store sgl_cmd_ctx sgl_xlt_tags sgl_release
TOP_UNITS   := sgl_cpl_router sgl_req_arb sgl_dma_merge sgl_spine_merge sgl_merge_turn sgl_row_buffer \
               sgl_ring_node sgl_mbist sgl_reset_tree

.PHONY: all synth-slice floorplan-slice pdn-slice place-slice ci-place-slice cts-slice grt-slice route-slice final-slice gds-slice views-slice \
        check-floorplan-slice abstract-slice early-slice synth-top floorplan-top pdn-top place-top cts-top grt-top route-top gds-top check-scan-top early-top views-top picture-top handoff bump-sources clean-slice clean-top

all: place-slice

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A slice stage reruns when the content of one of its inputs, or a setting
# that it read, differs from the stamp beside its output. Dates are never
# compared, so every stamped rule runs its recipe and the stamp decides.

STAMP := tclsh scripts/stamp.tcl

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth-slice: $(SLICE_DIR)/synth.v

SLICE_SYNTH_ENV = DESIGN=sgl_slice OUT_DIR=$(SLICE_DIR) SDC_FILE=constraints/sgl_slice.sdc \
                  RTL_FILES="$(SLICE_RTL)" LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
                  DONT_USE="$(SYNTH_DONT_USE) $(EXTRA_DONT_USE)" KEEP_MODULES="$(SLICE_UNITS)"
SLICE_SYNTH_ITEMS = $(filter-out FORCE,$^) 'setting:environment=$(SLICE_SYNTH_ENV)' \
                    'setting:threads=$(THREADS)' 'setting:synthesis=$(SYNTH_VERSION)'

$(SLICE_DIR)/synth.v: $(SLICE_RTL) constraints/sgl_slice.sdc $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(SLICE_DIR)/logs
	@if $(STAMP) fresh $@ $(SLICE_SYNTH_ITEMS); then \
	  echo "sgl_slice: synthesis is up to date"; \
	else \
	  echo "sgl_slice: synthesis"; \
	  $(SLICE_SYNTH_ENV) $(SYNTH_RUN) > $(SLICE_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/1_synth.log; exit 1; }; \
	  grep -h "FLOW-040" $(SLICE_DIR)/logs/1_synth.log; \
	  $(STAMP) write $@ $(SLICE_SYNTH_ITEMS); \
	fi

synth-top: $(TOP_DIR)/synth.v

# The top reads the routed slice's hand-off views: its LEF and a timing view
# for each corner
TOP_SLICE_LEF    := $(SLICE_DIR)/views/sgl_slice.lef
TOP_SLICE_SOURCE := $(SLICE_DIR)/views/sgl_slice_ss.lib

# The top is built against the slice's view held to its port budgets
TOP_SLICE_VIEW := $(TOP_DIR)/sgl_slice_budget.lib

$(TOP_SLICE_VIEW): $(TOP_SLICE_SOURCE) flow/sgl_walker/budget_view.tcl flow/sgl_walker/setup.tcl FORCE
	@mkdir -p $(TOP_DIR)/logs
	$(call stamped,sgl_walker: slice budget view,$(filter-out FORCE,$^),\
	  tclsh flow/sgl_walker/budget_view.tcl $(TOP_SLICE_SOURCE) $@ > $(TOP_DIR)/logs/0_budget_view.log 2>&1)

# Stages from the clock tree on time the fast corner beside the slow one, on
# the slice's fast view
SLICE_FAST_VIEW ?= $(SLICE_DIR)/views/sgl_slice_ff.lib
TOP_FAST_SOURCE  = $(SLICE_FAST_VIEW)
TOP_FAST_VIEW   := $(TOP_DIR)/sgl_slice_budget_ff.lib
TOP_FAST_ENV     = FAST_LIB_FILES="$(FF_LIB_FILES) $(MACRO_LIB_FILES) $(TOP_FAST_VIEW)"

$(TOP_FAST_VIEW): $(TOP_FAST_SOURCE) flow/sgl_walker/budget_view.tcl flow/sgl_walker/setup.tcl FORCE
	@mkdir -p $(TOP_DIR)/logs
	$(call stamped,sgl_walker: slice budget view for the fast corner,$(filter-out FORCE,$^),\
	  tclsh flow/sgl_walker/budget_view.tcl $(TOP_FAST_SOURCE) $@ > $(TOP_DIR)/logs/0_budget_view_ff.log 2>&1)

TOP_SYNTH_ENV = DESIGN=sgl_walker OUT_DIR=$(TOP_DIR) SDC_FILE=constraints/sgl_walker.sdc \
                RTL_FILES="$(TOP_RTL)" LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(TOP_SLICE_VIEW)" \
                DONT_USE="$(SYNTH_DONT_USE) $(EXTRA_DONT_USE)" KEEP_MODULES="$(TOP_UNITS)"
TOP_SYNTH_ITEMS = $(filter-out FORCE,$^) 'setting:environment=$(TOP_SYNTH_ENV)' \
                  'setting:threads=$(THREADS)' 'setting:synthesis=$(SYNTH_VERSION)'

$(TOP_DIR)/synth.v: $(TOP_RTL) constraints/sgl_walker.sdc $(SYNTH_SCRIPT) $(TOP_SLICE_VIEW) FORCE
	@mkdir -p $(TOP_DIR)/logs
	@if $(STAMP) fresh $@ $(TOP_SYNTH_ITEMS); then \
	  echo "sgl_walker: synthesis is up to date"; \
	else \
	  echo "sgl_walker: synthesis"; \
	  $(TOP_SYNTH_ENV) $(SYNTH_RUN) > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }; \
	  grep -h "FLOW-040" $(TOP_DIR)/logs/1_synth.log; \
	  $(STAMP) write $@ $(TOP_SYNTH_ITEMS); \
	fi

# -----------------------------------------------------------------------------
# Slice layout
# -----------------------------------------------------------------------------

SLICE_ENV = DESIGN=sgl_slice BUILD_DIR=$(SLICE_DIR) FLOW_DIR=flow SDC_FILE=constraints/sgl_slice.sdc \
            TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
            LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
            PNR_DONT_USE="$(PNR_DONT_USE) $(EXTRA_DONT_USE)"

# Every stage reads these, and its stamp also holds the settings of setup.tcl
# that the run listed in OUTPUT.settings
SLICE_FLOW        := flow/common/read.tcl flow/common/steps.tcl $(ROUTER_HOOKS) constraints/sgl_slice.sdc
SLICE_STAGE_ITEMS  = $(filter-out FORCE,$^) 'setting:environment=$(SLICE_ENV)' \
                     'setting:router=$(PNR_VERSION)' settings:flow/sgl_slice/setup.tcl:$@.settings

# $(1) stage script, $(2) input, $(3) log name
define slice_stage
	@mkdir -p $(SLICE_DIR)/logs
	@if $(STAMP) fresh $@ $(SLICE_STAGE_ITEMS); then \
	  echo "sgl_slice: $(1) is up to date"; \
	else \
	  echo "sgl_slice: $(1)"; \
	  $(SLICE_ENV) STAGE_IN=$(2) STAGE_SETTINGS=$@.settings $(PNR_RUN) flow/sgl_slice/$(1).tcl \
	    > $(SLICE_DIR)/logs/$(3).log 2>&1 || { tail -30 $(SLICE_DIR)/logs/$(3).log; exit 1; }; \
	  $(STAMP) write $@ $(SLICE_STAGE_ITEMS); \
	fi
endef

# $(1) message, $(2) stamp items, $(3) command
define stamped
	@if $(STAMP) fresh $@ $(2); then \
	  echo "$(1) is up to date"; \
	else \
	  echo "$(1)"; \
	  $(3) && $(STAMP) write $@ $(2); \
	fi
endef

floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
pdn-slice:       $(SLICE_DIR)/3_pdn.odb
place-slice:     $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/4_place.png

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/synth.v flow/sgl_slice/floorplan.tcl flow/common/util.tcl \
                              flow/common/pin_file.tcl constraints/sgl_slice.pins.tsv $(SLICE_FLOW) FORCE
	$(call slice_stage,floorplan,$<,2_floorplan)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_floorplan.odb flow/sgl_slice/pdn.tcl flow/common/checks.tcl $(SLICE_FLOW) FORCE
	$(call slice_stage,pdn,$<,3_pdn)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/3_pdn.odb flow/sgl_slice/place.tcl flow/common/util.tcl \
                          flow/common/checks.tcl $(SLICE_FLOW) FORCE
	$(call slice_stage,place,$<,4_place)

SLICE_PICTURE = TECH_LEF="$(TECH_LEF)" LEFS="$(CELL_LEFS) $(MACRO_LEFS)" $(PICTURE_RUN) flow/common/picture.tcl

$(SLICE_DIR)/4_place.png: $(SLICE_DIR)/4_place.odb flow/common/picture.tcl FORCE
	$(call stamped,sgl_slice: placement picture,$(filter-out FORCE,$^) 'setting:picture=$(SLICE_PICTURE)',\
	  DEF=$(SLICE_DIR)/4_place.def IMAGE=$@ $(SLICE_PICTURE) > $(SLICE_DIR)/logs/4_picture.log 2>&1)

abstract-slice: $(SLICE_DIR)/sgl_slice.lef

$(SLICE_DIR)/sgl_slice.lef: $(SLICE_DIR)/4_place.odb flow/sgl_slice/abstract.tcl $(SLICE_FLOW) FORCE
	$(call slice_stage,abstract,$<,5_abstract)

# The abstract stage writes the slow timing view beside the LEF
$(SLICE_VIEW): $(SLICE_DIR)/sgl_slice.lef ;

# -----------------------------------------------------------------------------
# Slice back end
# -----------------------------------------------------------------------------

# Stages from the clock tree on time the fast corner beside the slow one
SLICE_FAST_ENV = FAST_LIB_FILES="$(FF_LIB_FILES) $(MACRO_LIB_FILES)"

cts-slice: $(SLICE_DIR)/5_cts.odb

$(SLICE_DIR)/5_cts.odb: private SLICE_ENV += $(SLICE_FAST_ENV)
$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/4_place.odb flow/sgl_slice/cts.tcl flow/common/util.tcl \
                        flow/common/checks.tcl $(SLICE_FLOW) FORCE
	$(call slice_stage,cts,$<,5_cts)

grt-slice:   $(SLICE_DIR)/6_grt.odb
route-slice: $(SLICE_DIR)/7_route.odb
final-slice: $(SLICE_DIR)/final.odb

$(SLICE_DIR)/6_grt.odb: private SLICE_ENV += $(SLICE_FAST_ENV)
$(SLICE_DIR)/6_grt.odb: $(SLICE_DIR)/5_cts.odb flow/sgl_slice/grt.tcl flow/common/util.tcl \
                        flow/common/checks.tcl $(SLICE_FLOW) FORCE
	$(call slice_stage,grt,$<,6_grt)

$(SLICE_DIR)/7_droute.odb: private SLICE_ENV += $(SLICE_FAST_ENV)
$(SLICE_DIR)/7_droute.odb: $(SLICE_DIR)/6_grt.odb flow/sgl_slice/route.tcl flow/common/checks.tcl $(SLICE_FLOW) FORCE
	$(call slice_stage,route,$<,7_route)

# Timing ECO on the routed database
$(SLICE_DIR)/7_route.odb: private SLICE_ENV += $(SLICE_FAST_ENV)
$(SLICE_DIR)/7_route.odb: $(SLICE_DIR)/7_droute.odb flow/sgl_slice/eco.tcl flow/common/util.tcl flow/common/checks.tcl \
                          flow/common/coupling.tcl flow/common/sizing.tcl $(SLICE_FLOW) FORCE
	$(call slice_stage,eco,$<,7_eco)

$(SLICE_DIR)/final.odb: private SLICE_ENV += $(SLICE_FAST_ENV)
$(SLICE_DIR)/final.odb: $(SLICE_DIR)/7_route.odb flow/sgl_slice/finish.tcl flow/common/util.tcl \
                          flow/common/checks.tcl $(SLICE_FLOW) FORCE
	$(call slice_stage,finish,$<,8_final)

# The register files have no layout and stay black boxes in the GDS
gds-slice: $(SLICE_DIR)/final.gds

SLICE_STREAM = $(STREAM_RUN) flow/sgl_slice/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
               -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
               -rd empty="fakeregfile_128x64" -rd top=sgl_slice

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb flow/sgl_slice/stream.py FORCE
	$(call stamped,sgl_slice: GDS,$(filter-out FORCE,$^) 'setting:stream=$(SLICE_STREAM)',\
	  $(SLICE_STREAM) -rd design_def=$(SLICE_DIR)/final.def -rd out=$@ > $(SLICE_DIR)/logs/9_gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/9_gds.log; exit 1; })

# Hand-off views: LEF and a timing model for each corner
views-slice: $(SLICE_DIR)/views/sgl_slice_ss.lib $(SLICE_DIR)/views/sgl_slice_tt.lib \
             $(SLICE_DIR)/views/sgl_slice_ff.lib

$(SLICE_DIR)/views/sgl_slice_ss.lib: private SLICE_ENV += VIEW_CORNER=ss
$(SLICE_DIR)/views/sgl_slice_tt.lib: private SLICE_ENV += VIEW_CORNER=tt LIB_FILES="$(TT_LIB_FILES)"
$(SLICE_DIR)/views/sgl_slice_ff.lib: private SLICE_ENV += VIEW_CORNER=ff LIB_FILES="$(FF_LIB_FILES)"
$(SLICE_DIR)/views/sgl_slice_%.lib: $(SLICE_DIR)/final.odb flow/sgl_slice/views.tcl $(SLICE_FLOW) FORCE
	@mkdir -p $(SLICE_DIR)/views
	$(call slice_stage,views,$<,10_views_$*)

# The slow corner's session writes the LEF beside its model
$(SLICE_DIR)/views/sgl_slice.lef: $(SLICE_DIR)/views/sgl_slice_ss.lib ;

# -----------------------------------------------------------------------------
# Top layout, with the slice's routed views
# -----------------------------------------------------------------------------

TOP_ENV = DESIGN=sgl_walker BUILD_DIR=$(TOP_DIR) FLOW_DIR=flow SDC_FILE=constraints/sgl_walker.sdc \
          TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(TOP_SLICE_LEF)" \
          LIB_FILES="$(SS_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(TOP_SLICE_VIEW)" \
          PNR_DONT_USE="$(PNR_DONT_USE) $(EXTRA_DONT_USE)"

TOP_FLOW       := flow/common/read.tcl flow/common/steps.tcl $(ROUTER_HOOKS) constraints/sgl_walker.sdc $(TOP_SLICE_LEF) $(TOP_SLICE_VIEW)
TOP_STAGE_ITEMS = $(filter-out FORCE,$^) 'setting:environment=$(TOP_ENV)' \
                  'setting:router=$(PNR_VERSION)' settings:flow/sgl_walker/setup.tcl:$@.settings

# $(1) stage script, $(2) input, $(3) log name
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@if $(STAMP) fresh $@ $(TOP_STAGE_ITEMS); then \
	  echo "sgl_walker: $(1) is up to date"; \
	else \
	  echo "sgl_walker: $(1)"; \
	  $(TOP_ENV) STAGE_IN=$(2) STAGE_SETTINGS=$@.settings $(PNR_RUN) flow/sgl_walker/$(1).tcl \
	    > $(TOP_DIR)/logs/$(3).log 2>&1 || { tail -30 $(TOP_DIR)/logs/$(3).log; exit 1; }; \
	  $(STAMP) write $@ $(TOP_STAGE_ITEMS); \
	fi
endef

floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top:       $(TOP_DIR)/3_pdn.odb
place-top:     $(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.png

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/synth.v flow/sgl_walker/floorplan.tcl flow/sgl_walker/pin_order.tcl \
                            flow/common/pin_file.tcl constraints/sgl_walker.pins.tsv flow/common/util.tcl $(TOP_FLOW) FORCE
	$(call top_stage,floorplan,$<,2_floorplan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/sgl_walker/pdn.tcl flow/common/checks.tcl $(TOP_FLOW) FORCE
	$(call top_stage,pdn,$<,3_pdn)

# The slice's place stage writes its scan chains' lengths beside its database
$(SLICE_DIR)/scan_lengths.txt: $(SLICE_DIR)/4_place.odb ;

$(TOP_DIR)/4_place.odb: private TOP_ENV += SLICE_SCAN_LENGTHS=$(SLICE_DIR)/scan_lengths.txt
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb $(SLICE_DIR)/scan_lengths.txt flow/sgl_walker/place.tcl flow/sgl_walker/scan.tcl \
                        flow/sgl_walker/budgets.tcl flow/common/util.tcl flow/common/checks.tcl $(TOP_FLOW) FORCE
	$(call top_stage,place,$<,4_place)

cts-top: $(TOP_DIR)/5_cts.odb

$(TOP_DIR)/5_cts.odb: private TOP_ENV += $(TOP_FAST_ENV)
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_place.odb $(TOP_FAST_VIEW) flow/sgl_walker/cts.tcl flow/sgl_walker/clock_rows.tcl flow/sgl_walker/budgets.tcl \
                      flow/common/util.tcl flow/common/checks.tcl $(TOP_FLOW) FORCE
	$(call top_stage,cts,$<,5_cts)

grt-top: $(TOP_DIR)/6_grt.odb

$(TOP_DIR)/6_grt.odb: private TOP_ENV += $(TOP_FAST_ENV)
$(TOP_DIR)/6_grt.odb: $(TOP_DIR)/5_cts.odb $(TOP_FAST_VIEW) flow/sgl_walker/grt.tcl flow/sgl_walker/budgets.tcl \
                      flow/common/util.tcl $(TOP_FLOW) FORCE
	$(call top_stage,grt,$<,6_grt)

route-top: $(TOP_DIR)/7_route.odb

$(TOP_DIR)/7_droute.odb: private TOP_ENV += $(TOP_FAST_ENV)
$(TOP_DIR)/7_droute.odb: $(TOP_DIR)/6_grt.odb $(TOP_FAST_VIEW) flow/sgl_walker/route.tcl $(TOP_FLOW) FORCE
	$(call top_stage,route,$<,7_route)

# Timing ECO on the routed database, and fill
$(TOP_DIR)/7_route.odb: private TOP_ENV += $(TOP_FAST_ENV)
$(TOP_DIR)/7_route.odb: $(TOP_DIR)/7_droute.odb $(TOP_FAST_VIEW) flow/sgl_walker/eco.tcl flow/sgl_walker/clock_rows.tcl \
                        flow/sgl_walker/clock_level.tcl flow/sgl_walker/budgets.tcl scripts/top_parasitics.tcl \
                        flow/common/util.tcl flow/common/coupling.tcl flow/common/sizing.tcl $(TOP_FLOW) FORCE
	$(call top_stage,eco,$<,7_eco)

gds-top: $(TOP_DIR)/8_final.gds

$(TOP_DIR)/8_final.gds: $(TOP_DIR)/7_route.odb $(SLICE_DIR)/final.gds flow/sgl_walker/final.tcl $(TOP_FLOW) FORCE
	$(call top_stage,final,$<,8_final)

# Hand-off views: LEF, netlist, parasitics and a timing model for each corner,
# timed with the slices' own views of that corner
views-top: $(TOP_DIR)/views/sgl_walker_ss.lib $(TOP_DIR)/views/sgl_walker_tt.lib \
           $(TOP_DIR)/views/sgl_walker_ff.lib

$(TOP_DIR)/views/sgl_walker_ss.lib: private TOP_ENV += VIEW_CORNER=ss \
  MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(SLICE_DIR)/views/sgl_slice_ss.lib"
$(TOP_DIR)/views/sgl_walker_tt.lib: private TOP_ENV += VIEW_CORNER=tt LIB_FILES="$(TT_LIB_FILES)" \
  MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(SLICE_DIR)/views/sgl_slice_tt.lib"
$(TOP_DIR)/views/sgl_walker_ff.lib: private TOP_ENV += VIEW_CORNER=ff LIB_FILES="$(FF_LIB_FILES)" \
  MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(SLICE_DIR)/views/sgl_slice_ff.lib"
$(TOP_DIR)/views/sgl_walker_%.lib: $(TOP_DIR)/7_route.odb $(SLICE_DIR)/views/sgl_slice_%.lib flow/sgl_walker/views.tcl \
                                   $(TOP_FLOW) FORCE
	@mkdir -p $(TOP_DIR)/views
	$(call top_stage,views,$<,10_views_$*)

# Every level's hand-off set, in mk/handoff.mk

TOP_PICTURE = TECH_LEF="$(TECH_LEF)" LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEF)" \
              $(PICTURE_RUN) flow/common/picture.tcl

$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.odb flow/common/picture.tcl FORCE
	$(call stamped,sgl_walker: placement picture,$(filter-out FORCE,$^) 'setting:picture=$(TOP_PICTURE)',\
	  DEF=$(TOP_DIR)/4_place.def IMAGE=$@ $(TOP_PICTURE) > $(TOP_DIR)/logs/4_picture.log 2>&1)

# Routed picture from the logic cells alone, and a reduced copy for the README
picture-top: $(TOP_DIR)/7_route.png

$(TOP_DIR)/7_route.png: $(TOP_DIR)/7_route.odb scripts/def_cells.py flow/common/picture.tcl FORCE
	$(call stamped,sgl_walker: routed picture,$(filter-out FORCE,$^) 'setting:picture=$(TOP_PICTURE)',\
	  python3 scripts/def_cells.py $(TOP_DIR)/7_route.def $(TOP_DIR)/7_route_cells.def && \
	  DEF=$(TOP_DIR)/7_route_cells.def IMAGE=$@ $(TOP_PICTURE) > $(TOP_DIR)/logs/7_picture.log 2>&1 && \
	  convert $@ -resize 480x $(TOP_DIR)/7_route_small.png)

# The sign-off configuration reads the bumps' feed points from a committed
# file, written here from the power grid stage's list
BUMP_SOURCES := signoff/sgl_walker_sources.toml

bump-sources: $(TOP_DIR)/3_pdn.odb scripts/bump_sources.tcl
	tclsh scripts/bump_sources.tcl $(TOP_DIR)/bumps.tsv $(BUMP_SOURCES)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan-slice: $(SLICE_DIR)/4_place.odb
	@$(SLICE_ENV) STAGE_IN=$< $(PNR_RUN) scripts/check_floorplan.tcl > $(SLICE_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -v "^read \|ODB-0227\|^generated-by" $(SLICE_DIR)/logs/check_floorplan.log; exit $$status

# Scan chain order of the placed top, through its routed database as well
check-scan-top: $(TOP_DIR)/4_place.odb
	@STAGE_IN=$< $(PNR_RUN) scripts/check_scan_top.tcl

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

# CI, after the targets that it names
include mk/ci.mk
include mk/checks.mk
include mk/unit.mk
include mk/own.mk
include mk/ir.mk
include mk/handoff.mk
include mk/crosstalk.mk
include mk/signoff.mk
include mk/mutants.mk
