# =============================================================================
# unit.mk               Unit testbenches of the slice and top units
# =============================================================================

UNIT_DIR   := $(BUILD)/unit
UNIT_BUILD := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit unit-front unit-slice unit-back unit-top unit-front-align

unit: unit-front unit-front-align unit-slice unit-back unit-top

# $(1) name, $(2) file list, $(3) top module, $(4) plusargs
define unit_bench
	@mkdir -p $(UNIT_DIR)/$(1)
	@echo "unit: $(1)"
	@$(UNIT_BUILD) --top-module $(3) -f $(2) --Mdir $(UNIT_DIR)/$(1) -o bench > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	  || (tail -20 $(UNIT_DIR)/$(1)/build.log; exit 1)
	@$(UNIT_DIR)/$(1)/bench $(4) > $(UNIT_DIR)/$(1)/run.log 2>&1 || (tail -20 $(UNIT_DIR)/$(1)/run.log; exit 1)
	@tail -n 3 $(UNIT_DIR)/$(1)/run.log
endef

unit-front:
	$(call unit_bench,front,tests/unit/front/files.f,tb)

# Every segment of the stream and sparse phases at 8 mod 16
unit-front-align:
	$(call unit_bench,front_align,tests/unit/front/files.f,tb,+stream_qword=100)

unit-slice:
	$(call unit_bench,slice,tests/unit/front/slice_files.f,tb)

unit-back:
	$(call unit_bench,back,tests/unit/back/files.f,tb_back)

unit-top:
	$(call unit_bench,top,tests/unit/top/files.f,tb)
