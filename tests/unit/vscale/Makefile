# Vertical decimator testbench. VSCALE= points at another copy of the unit's
# sources (scl_vscale*.sv), and BUILD= keeps that build apart.
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/unit/vscale
VSCALE ?= $(ROOT)/rtl
KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SOURCES := $(wildcard $(VSCALE)/scl_vscale*.sv) \
           $(ROOT)/rtl/scl_sram_512x64.sv $(ROOT)/rtl/scl_clock_gate.sv tb_vscale.sv
MODELS  := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

CASES := 1 2 3 4 5 6 7
SEED  ?= 1

.PHONY: all run
all: run

$(BUILD)/vectors/case1.hex: gen_vectors.py
	mkdir -p $(BUILD)
	python3 gen_vectors.py --out $(BUILD)/vectors --seed $(SEED) > $(BUILD)/vectors.log

$(BUILD)/obj/Vtb_vscale: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique +define+FUNCTIONAL \
	  --top-module tb_vscale -Mdir $(BUILD)/obj $(SOURCES) $(MODELS) > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)

run: $(BUILD)/obj/Vtb_vscale $(BUILD)/vectors/case1.hex
	@passed=0; failed=0; \
	for case in $(CASES); do \
	  log=$(BUILD)/case$$case.log; \
	  $(BUILD)/obj/Vtb_vscale +case=$$case +dir=$(BUILD)/vectors \
	    +verilator+seed+$${case}$(SEED) +verilator+rand+reset+2 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' $$log; then \
	    echo "PASS $$(grep "^case" $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL case $$case"; grep -E 'FAIL|Assert|Error' $$log | head -8; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
