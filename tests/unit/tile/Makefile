# Tile output testbench. RTL= points at another copy of scl_tile_out.sv and
# BUILD= keeps that build apart.
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/hscale/tile
RTL   ?= $(ROOT)/rtl
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TESTS := random constant stall width abort
SEED  ?= 1

SOURCES := $(RTL)/scl_tile_out.sv $(ROOT)/rtl/scl_sram_512x64.sv tb_tile.sv
MODELS  := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all run
all: run

$(BUILD)/obj/Vtb_tile: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module tb_tile -Mdir $(BUILD)/obj $(SOURCES) $(MODELS) \
	  > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

run: $(BUILD)/obj/Vtb_tile
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  for seed in $(SEED) 2$(SEED); do \
	    log=$(BUILD)/$$test.$$seed.log; \
	    $(BUILD)/obj/Vtb_tile +test=$$test +seed=$$seed > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' $$log; then \
	      echo "PASS seed $$seed $$(grep '^test' $$log)"; passed=$$((passed + 1)); \
	    else \
	      echo "FAIL test $$test seed $$seed"; grep -E 'ERROR|Assert|%Error' $$log | head -6; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
