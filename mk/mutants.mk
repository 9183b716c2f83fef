# =============================================================================
# mutants.mk            Proofs of the mutants that the testbench cannot catch
# =============================================================================

MUTANT_DIR        ?= $(BUILD)/mutants
MUTANT_TABLE      ?= tests/formal/sgl_mutants.txt
MUTANT_INVARIANTS ?= tests/formal/sgl_mutant_invariants.sv
MUTANT_PROOFS     ?= top-103 top-104 slice-24 slice-25 slice-97 slice-12
# A mutant proved by another's invariant
MUTANT_INVARIANT_slice-24 := slice-25
MUTANT_METHOD     ?= lemmas
MUTANT_SECONDS    ?= 1800
MUTANT_JOBS       ?= 4
MUTANT_SOLVER     ?= glucose

# The slice is read as the mutant check reads it, from the file list of its
# design description
MUTANT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sgl_slice.json"))["files"]))')
MUTANT_LIBS = $(SS_LIB_FILES) $(MACRO_LIB_FILES)

.PHONY: mutant-proofs

# -----------------------------------------------------------------------------
# Slice as the mutant check reads it
# -----------------------------------------------------------------------------

$(MUTANT_DIR)/rtl.json: $(MUTANT_RTL) designs/sgl_slice.json scripts/mutant_read.tcl
	@mkdir -p $(MUTANT_DIR)
	@echo "sgl_slice: RTL for the mutant proofs"
	@RTL_FILES="$(MUTANT_RTL)" LIB_FILES="$(MUTANT_LIBS)" OUT=$@ \
	  yosys -q -l $(MUTANT_DIR)/read.log -c scripts/mutant_read.tcl > /dev/null \
	  || { tail -20 $(MUTANT_DIR)/read.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# Induction with the invariants, or the sequential prover from zeros
# (MUTANT_METHOD=sequential). Each proof runs on one thread, so make -j sets
# how many run side by side; the lemmas method checks MUTANT_JOBS lemmas of
# one proof side by side, with MUTANT_SOLVER (glucose or iprove).
MUTANT_WORK = $(MUTANT_DIR)/$(MUTANT_METHOD)

$(MUTANT_PROOFS:%=$(MUTANT_WORK)/%/proved): $(MUTANT_WORK)/%/proved: $(MUTANT_DIR)/rtl.json $(MUTANT_TABLE) \
                                           $(MUTANT_INVARIANTS) scripts/mutant_proof.sh \
                                           scripts/mutant_variant.py scripts/mutant_induction.py
	@rm -f $@
	@WORK=$(MUTANT_WORK)/$* RTL_JSON=$(abspath $(MUTANT_DIR)/rtl.json) TABLE=$(MUTANT_TABLE) NAME=$* \
	  LIB_FILES="$(MUTANT_LIBS)" PROOF_SECONDS=$(MUTANT_SECONDS) METHOD=$(MUTANT_METHOD) \
	  INVARIANTS=$(MUTANT_INVARIANTS) INVARIANT=$(or $(MUTANT_INVARIANT_$*),$*) JOBS=$(MUTANT_JOBS) SOLVER=$(MUTANT_SOLVER) bash scripts/mutant_proof.sh
	@touch $@

mutant-proofs: $(MUTANT_PROOFS:%=$(MUTANT_WORK)/%/proved)
	@echo "mutant proofs: $(MUTANT_PROOFS) proved equal to the RTL ($(MUTANT_METHOD))"
