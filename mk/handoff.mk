# =============================================================================
# handoff.mk            Hand-off set of each level, with its manifest
# =============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_CASES   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_RUN      = openroad -no_init -no_splash -threads $(THREADS) -exit

# The IR reports at the stated load, where mk/ir.mk writes them
HANDOFF_IR_DIR = $(or $(IR_OUT),$(IR_DIR))

# The constraints that each level was built and signed off with
HANDOFF_SLICE_SDC ?= constraints/sgl_slice.sdc
HANDOFF_TOP_SDC   ?= constraints/sgl_walker.sdc

# The sign-off run of each level, whose netlist and parasitics are handed off
HANDOFF_SLICE_SIGNOFF ?= build/signoff/sgl_slice
HANDOFF_TOP_SIGNOFF   ?= build/signoff/sgl_walker

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# -----------------------------------------------------------------------------
# Level inputs
# -----------------------------------------------------------------------------

# Written by the slice's final stage and by the top's slow view session
$(SLICE_DIR)/final.def: $(SLICE_DIR)/final.odb ;
$(TOP_DIR)/views/sgl_walker.lef: $(TOP_DIR)/views/sgl_walker_ss.lib ;
$(TOP_DIR)/7_route.def: $(TOP_DIR)/7_route.odb ;

# Written by sign-off alone
$(HANDOFF_SLICE_SIGNOFF)/% $(HANDOFF_TOP_SIGNOFF)/%:
	@echo "hand-off: FAIL, sign-off's $@ is missing"; exit 1

handoff_corner = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
handoff_mode   = $(firstword $(subst _, ,$(1)))

# $(1) mode_corner, $(2) sign-off run. Sign-off times with its own copy of each
# kit library that it corrects, and so must the checks here: with the kit's,
# an ICG whose SE is held at 1 in shift mode passes no rising edge, and the
# registers behind it go untimed.
handoff_libs   = $(foreach lib,$($(call handoff_corner,$(lastword $(subst _, ,$(1))))_LIB_FILES) $(MACRO_LIB_FILES), \
                   $(or $(wildcard $(2)/liberty$(abspath $(lib))),$(lib)))

# $(1) sign-off run, $(2) mode_corner
handoff_spef   = $(1)/parasitics/$(call handoff_corner,$(lastword $(subst _, ,$(2)))).spef
handoff_timing = $(1)/timing/$(call handoff_mode,$(2))/$(call handoff_corner,$(lastword $(subst _, ,$(2))))

HANDOFF_SLICE_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(HANDOFF_SLICE_SIGNOFF),$(corner)))
HANDOFF_TOP_SPEFS     = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$(corner)))
HANDOFF_SLICE_SESSION = DESIGN=sgl_slice NETLIST=$(HANDOFF_SLICE_SIGNOFF)/layout/final.v \
                        LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)"
HANDOFF_TOP_SESSION   = DESIGN=sgl_walker NETLIST=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
                        LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_DIR)/views/sgl_slice.lef"

# -----------------------------------------------------------------------------
# Constraints of each mode and corner
# -----------------------------------------------------------------------------
# Each file is written from the original in a session of its mode and corner,
# on sign-off's netlist and that corner's parasitics, then read alone in a new
# one. That must give the original's worst setup and hold slack, and those that
# sign-off reported for the mode and corner.

.SECONDARY: $(foreach level,sgl_slice sgl_walker,$(HANDOFF_CASES:%=$(HANDOFF_WORK)/$(level)/$(level).%.sdc))

# $(1) level, $(2) mode_corner, $(3) sign-off run
handoff_level_libs = $(call handoff_libs,$(2),$(3))$(if $(filter sgl_walker,$(1)), \
  $(SLICE_DIR)/views/sgl_slice_$(lastword $(subst _, ,$(2))).lib)

# $(1) level, $(2) session settings, $(3) mode_corner, $(4) original SDC, $(5) sign-off run
handoff_sdc_write = $(2) SPEF=$(call handoff_spef,$(5),$(3)) \
  MODE=$(call handoff_mode,$(3)) CORNER=$(call handoff_corner,$(lastword $(subst _, ,$(3)))) \
  LIB_FILES="$(call handoff_level_libs,$(1),$(3),$(5))" \
  SDC_FILE=$(4) OUT_SDC=$@ OUT_SLACK=$(@:.sdc=.slack.tsv) \
  $(HANDOFF_RUN) scripts/write_sdc.tcl > $(@:.sdc=.write.log) 2>&1 || { tail -20 $(@:.sdc=.write.log); exit 1; }

# $(1) level, $(2) session settings, $(3) mode_corner, $(4) sign-off run
handoff_sdc_check = $(2) SPEF=$(call handoff_spef,$(4),$(3)) \
  LIB_FILES="$(call handoff_level_libs,$(1),$(3),$(4))" \
  SDC_FILE=$< SLACK_FILE=$(<:.sdc=.slack.tsv) SIGNOFF_RUN=$(4) \
  $(HANDOFF_RUN) scripts/check_sdc.tcl > $@.new 2>&1; status=$$?; \
  grep -E "^(FAIL|sgl_)" $@.new; \
  test $$status -eq 0 && grep -q "^SDC CHECK PASSED" $@.new && mv $@.new $@ || { echo "$@: FAIL"; exit 1; }

# $(1) sign-off run, $(2) mode_corner. Each case is stamped on its own
# corner's parasitics and sign-off reports alone.
handoff_case_items = $(filter-out FORCE %.spef,$^) $(call handoff_spef,$(1),$(2)) \
  $(call handoff_timing,$(1),$(2))/setup.rpt $(call handoff_timing,$(1),$(2))/hold.rpt

$(HANDOFF_WORK)/sgl_slice/sgl_slice.%.sdc: $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(HANDOFF_SLICE_SPEFS) \
                                           $(HANDOFF_SLICE_SDC) scripts/write_sdc.tcl FORCE
	@mkdir -p $(dir $@)
	$(call stamped,sgl_slice: SDC $*,$(filter-out FORCE %.spef,$^) $(call handoff_spef,$(HANDOFF_SLICE_SIGNOFF),$*) \
	  'setting:libraries=$(call handoff_libs,$*,$(HANDOFF_SLICE_SIGNOFF))',\
	  $(call handoff_sdc_write,sgl_slice,$(HANDOFF_SLICE_SESSION),$*,$(HANDOFF_SLICE_SDC),$(HANDOFF_SLICE_SIGNOFF)))

$(HANDOFF_WORK)/sgl_slice/sgl_slice.%.check: $(HANDOFF_WORK)/sgl_slice/sgl_slice.%.sdc scripts/check_sdc.tcl \
                                             $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(HANDOFF_SLICE_SPEFS) \
                                             $(HANDOFF_SLICE_SIGNOFF)/report.json FORCE
	$(call stamped,sgl_slice: SDC check $*,$(call handoff_case_items,$(HANDOFF_SLICE_SIGNOFF),$*) \
	  $(<:.sdc=.slack.tsv) 'setting:libraries=$(call handoff_libs,$*,$(HANDOFF_SLICE_SIGNOFF))',\
	  $(call handoff_sdc_check,sgl_slice,$(HANDOFF_SLICE_SESSION),$*,$(HANDOFF_SLICE_SIGNOFF)))

$(HANDOFF_WORK)/sgl_walker/sgl_walker.%.sdc: $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SPEFS) \
                                             $(SLICE_DIR)/views/sgl_slice_ss.lib $(SLICE_DIR)/views/sgl_slice_tt.lib \
                                             $(SLICE_DIR)/views/sgl_slice_ff.lib $(SLICE_DIR)/views/sgl_slice.lef \
                                             $(HANDOFF_TOP_SDC) scripts/write_sdc.tcl FORCE
	@mkdir -p $(dir $@)
	$(call stamped,sgl_walker: SDC $*,$(filter-out FORCE %.spef,$^) $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$*) \
	  'setting:libraries=$(call handoff_libs,$*,$(HANDOFF_TOP_SIGNOFF))',\
	  $(call handoff_sdc_write,sgl_walker,$(HANDOFF_TOP_SESSION),$*,$(HANDOFF_TOP_SDC),$(HANDOFF_TOP_SIGNOFF)))

$(HANDOFF_WORK)/sgl_walker/sgl_walker.%.check: $(HANDOFF_WORK)/sgl_walker/sgl_walker.%.sdc scripts/check_sdc.tcl \
                                               $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SPEFS) \
                                               $(HANDOFF_TOP_SIGNOFF)/report.json FORCE
	$(call stamped,sgl_walker: SDC check $*,$(call handoff_case_items,$(HANDOFF_TOP_SIGNOFF),$*) \
	  $(<:.sdc=.slack.tsv) $(SLICE_DIR)/views/sgl_slice_$(lastword $(subst _, ,$*)).lib \
	  $(SLICE_DIR)/views/sgl_slice.lef 'setting:libraries=$(call handoff_libs,$*,$(HANDOFF_TOP_SIGNOFF))',\
	  $(call handoff_sdc_check,sgl_walker,$(HANDOFF_TOP_SESSION),$*,$(HANDOFF_TOP_SIGNOFF)))

# -----------------------------------------------------------------------------
# Pin tables of the final layouts
# -----------------------------------------------------------------------------

$(HANDOFF_WORK)/sgl_slice/sgl_slice.pin_table.tsv: $(SLICE_DIR)/final.def scripts/pin_table.py FORCE
	@mkdir -p $(dir $@)
	python3 scripts/pin_table.py $< $@

$(HANDOFF_WORK)/sgl_walker/sgl_walker.pin_table.tsv: $(TOP_DIR)/7_route.def scripts/pin_table.py FORCE
	@mkdir -p $(dir $@)
	python3 scripts/pin_table.py $< $@

# -----------------------------------------------------------------------------
# Level folders
# -----------------------------------------------------------------------------
# Each entry is NAME|STAGE|SOURCE: the file's name in the folder, the make
# target or step that wrote it, and where it is copied from.

HANDOFF_SLICE_FILES = \
  sgl_slice.gds|gds-slice|$(SLICE_DIR)/final.gds \
  sgl_slice.lef|views-slice:ss|$(SLICE_DIR)/views/sgl_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),sgl_slice_$(corner).lib|views-slice:$(corner)|$(SLICE_DIR)/views/sgl_slice_$(corner).lib) \
  sgl_slice.v|signoff:layout|$(HANDOFF_SLICE_SIGNOFF)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),sgl_slice_$(corner).spef|signoff:parasitics|$(call handoff_spef,$(HANDOFF_SLICE_SIGNOFF),$(corner))) \
  $(foreach case,$(HANDOFF_CASES),sgl_slice.$(case).sdc|scripts/write_sdc.tcl:$(HANDOFF_SLICE_SDC)|$(HANDOFF_WORK)/sgl_slice/sgl_slice.$(case).sdc) \
  sgl_slice.limits.toml|checkout|signoff/sgl_slice.limits.toml \
  sgl_slice.pins.tsv|checkout|constraints/sgl_slice.pins.tsv \
  sgl_slice.pin_table.tsv|scripts/pin_table.py|$(HANDOFF_WORK)/sgl_slice/sgl_slice.pin_table.tsv \
  ir_report.txt|ir-report|$(HANDOFF_IR_DIR)/ir_report.txt \
  ir_slice.log|ir-report|$(HANDOFF_IR_DIR)/slice.log

HANDOFF_TOP_FILES = \
  sgl_walker.gds|gds-top|$(TOP_DIR)/8_final.gds \
  sgl_walker.lef|views-top:ss|$(TOP_DIR)/views/sgl_walker.lef \
  $(foreach corner,$(HANDOFF_CORNERS),sgl_walker_$(corner).lib|views-top:$(corner)|$(TOP_DIR)/views/sgl_walker_$(corner).lib) \
  sgl_walker.v|signoff:layout|$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),sgl_walker_$(corner).spef|signoff:parasitics|$(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$(corner))) \
  $(foreach case,$(HANDOFF_CASES),sgl_walker.$(case).sdc|scripts/write_sdc.tcl:$(HANDOFF_TOP_SDC)|$(HANDOFF_WORK)/sgl_walker/sgl_walker.$(case).sdc) \
  sgl_walker.limits.toml|checkout|signoff/sgl_walker.limits.toml \
  sgl_walker.pins.tsv|checkout|constraints/sgl_walker.pins.tsv \
  sgl_walker.pin_table.tsv|scripts/pin_table.py|$(HANDOFF_WORK)/sgl_walker/sgl_walker.pin_table.tsv \
  ir_report.txt|ir-report|$(HANDOFF_IR_DIR)/ir_report.txt \
  ir_top.log|ir-report|$(HANDOFF_IR_DIR)/top.log

# $(1) level, $(2) entries. A missing source stops the copy, and the folder
# is left without its manifest.
define handoff_folder
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@commit=$$(git rev-parse HEAD) || exit 1; \
	test -z "$$(git status --porcelain)" || commit=$$commit-dirty; \
	manifest=$(HANDOFF_DIR)/$(1)/MANIFEST.tsv; \
	for entry in $(foreach entry,$(2),'$(entry)'); do \
	  name=$${entry%%|*}; source=$${entry##*|}; \
	  test -f "$$source" || { echo "$(1) hand-off: FAIL, $$source is missing"; exit 1; }; \
	  cp "$$source" $(HANDOFF_DIR)/$(1)/$$name; \
	done; \
	{ echo "# Written by make handoff (mk/handoff.mk) in $$(pwd)"; \
	  printf 'file\tbytes\tsha256\tcommit\tstage\tsource\n'; \
	  for entry in $(foreach entry,$(2),'$(entry)'); do \
	    name=$${entry%%|*}; stage=$${entry#*|}; stage=$${stage%|*}; source=$${entry##*|}; \
	    file=$(HANDOFF_DIR)/$(1)/$$name; \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$name $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) \
	      $$commit $$stage $$source; \
	  done; } > $$manifest.new && mv $$manifest.new $$manifest; \
	echo "$(1) hand-off: $$(( $$(wc -l < $$manifest) - 2 )) files in $(HANDOFF_DIR)/$(1), commit $$commit"
endef

# $(1) level, $(2) routed DEF, $(3) sign-off run. The run must list the DEF
# among its inputs by content, or its netlist and parasitics are of another
# layout than the one handed off.
define handoff_signoff_layout
	@digest=$$(sha256sum $(2) | cut -d' ' -f1) || exit 1; \
	grep -q "\"$$digest\"" $(3)/report.json \
	  || { echo "$(1) hand-off: FAIL, $(3) was not signed off on $(2)"; exit 1; }
endef

handoff-slice: gds-slice views-slice $(HANDOFF_CASES:%=$(HANDOFF_WORK)/sgl_slice/sgl_slice.%.check) \
               $(HANDOFF_WORK)/sgl_slice/sgl_slice.pin_table.tsv $(SLICE_DIR)/final.def $(HANDOFF_SLICE_SIGNOFF)/report.json
	$(call handoff_signoff_layout,sgl_slice,$(SLICE_DIR)/final.def,$(HANDOFF_SLICE_SIGNOFF))
	$(call handoff_folder,sgl_slice,$(HANDOFF_SLICE_FILES))

handoff-top: gds-top views-top $(HANDOFF_CASES:%=$(HANDOFF_WORK)/sgl_walker/sgl_walker.%.check) \
             $(HANDOFF_WORK)/sgl_walker/sgl_walker.pin_table.tsv $(TOP_DIR)/7_route.def $(HANDOFF_TOP_SIGNOFF)/report.json
	$(call handoff_signoff_layout,sgl_walker,$(TOP_DIR)/7_route.def,$(HANDOFF_TOP_SIGNOFF))
	$(call handoff_folder,sgl_walker,$(HANDOFF_TOP_FILES))
