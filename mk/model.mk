# =============================================================================
# model.mk              Protocol models of the back end (make model)
# =============================================================================

MODEL_DIR     ?= model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MODELS        := sgl_messages sgl_release_pipe sgl_release_pipe_gs1

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODELS)))

# Generate and compile each checker
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

# The release pipeline again with groups of one slot
$(MODEL_BUILD)/sgl_release_pipe_gs1.m: $(MODEL_DIR)/sgl_release_pipe.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  GS      : 2;/  GS      : 1;/' $< > $@
	grep -q '^  GS      : 1;' $@

$(MODEL_BUILD)/sgl_release_pipe_gs1.c: $(MODEL_BUILD)/sgl_release_pipe_gs1.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A checker that finds an error, or runs past the time limit, fails the target
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* FAILED"; exit 1; }
	@grep -A3 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
	@touch $@
