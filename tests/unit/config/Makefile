# Configuration unit testbench. The coefficient stores use the PDK's
# behavioural SRAM model and the clock gates its cell model. CONFIG= swaps
# the unit under test for another copy, and BUILD= keeps its build apart.
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/unit/config
CONFIG ?= $(ROOT)/rtl/scl_config.sv
KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SOURCES := $(CONFIG) \
  $(ROOT)/rtl/scl_reset_sync.sv \
  $(ROOT)/rtl/scl_clock_gate.sv \
  $(ROOT)/rtl/scl_sram_64x64.sv \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb_config.sv

SEEDS := 1 2 3 4

.PHONY: all run
all: run

$(BUILD)/obj/Vtb_config: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_config -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || (grep -v Warning $(BUILD)/build.log | tail -30; exit 1)

run: $(BUILD)/obj/Vtb_config
	@status=0; \
	for seed in $(SEEDS); do \
	  $(BUILD)/obj/Vtb_config +seed=$$seed +verilator+seed+$$seed > $(BUILD)/seed$$seed.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BUILD)/seed$$seed.log && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' $(BUILD)/seed$$seed.log; then \
	    echo "PASS $$(grep '^seed' $(BUILD)/seed$$seed.log)"; \
	  else \
	    echo "FAIL seed $$seed"; grep -E 'FAIL|Assert|Error' $(BUILD)/seed$$seed.log | head -12; status=1; \
	  fi; \
	done; \
	exit $$status
