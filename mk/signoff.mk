# =============================================================================
# signoff.mk            Every level rebuilt, signed off and checked
# =============================================================================

SIGNOFF_ALL_DIR  := $(BUILD)/signoff_all
# The slice's run shares the machine with the top's layout; the top's has it
# alone
SIGNOFF_SLICE_JOBS ?= 6
SIGNOFF_TOP_JOBS   ?= 12
# Flags for both levels' sign-off runs. An ordinary run writes its figures
# to the record; --release judges by the release bars, which run every
# check of an ordinary run and compare the figures with the record.
SIGNOFF_RUN_FLAGS  ?=
SIGNOFF_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff check-bump-sources

# The committed feed points must be the ones that the grid stage lays. The
# file is written under the committed file's name, which its header carries.
BUMP_SOURCES_CHECK = $(SIGNOFF_ALL_DIR)/bump_sources/$(notdir $(BUMP_SOURCES))
check-bump-sources: $(TOP_DIR)/3_pdn.odb
	@mkdir -p $(dir $(BUMP_SOURCES_CHECK))
	@tclsh scripts/bump_sources.tcl $(TOP_DIR)/bumps.tsv $(BUMP_SOURCES_CHECK)
	@cmp $(BUMP_SOURCES_CHECK) $(BUMP_SOURCES) \
	  || { echo "check-bump-sources: FAIL, $(BUMP_SOURCES) differs from the grid stage's bumps"; exit 1; }
	@echo "check-bump-sources: PASS"

# Runs outside CI. Each phase waits for the one before it, and a failed
# build ends the run, since later steps would judge old layouts.
signoff:
	@SIGNOFF_ALL_DIR=$(SIGNOFF_ALL_DIR) SIGNOFF="$(SIGNOFF)" SIGNOFF_SLICE_JOBS=$(SIGNOFF_SLICE_JOBS) SIGNOFF_TOP_JOBS=$(SIGNOFF_TOP_JOBS) \
	  SIGNOFF_RUN_FLAGS="$(SIGNOFF_RUN_FLAGS)" \
	  MAKE_STEP="$(SIGNOFF_MAKE)" bash scripts/signoff_all.sh
