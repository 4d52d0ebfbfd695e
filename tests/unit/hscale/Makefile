# Horizontal decimator and color converter testbench, one build per H_TAPS.
# RTL= points at another copy of the units' sources and BUILD= keeps that
# build apart.
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/hscale/bench
RTL   ?= $(ROOT)/rtl
TAPS  ?= 4 6 2 3 5
CASES := 1 2 3 4 5 6 7
SEED  ?= 1

SOURCES := $(RTL)/scl_hscale.sv $(RTL)/scl_hscale_dot.sv $(RTL)/scl_hscale_csa.sv \
           $(RTL)/scl_csc.sv $(RTL)/scl_csc_channel.sv $(ROOT)/rtl/scl_clock_gate.sv \
           sg13g2_slgcp_1.sv tb_hscale.sv

.PHONY: all run
all: run

$(BUILD)/t%/vectors/case1.cfg: gen_vectors.py
	mkdir -p $(BUILD)/t$*
	python3 gen_vectors.py --out $(BUILD)/t$*/vectors --taps $* --seed $(SEED) > $(BUILD)/t$*/vectors.log

$(BUILD)/t%/obj/Vtb_hscale: $(SOURCES)
	mkdir -p $(BUILD)/t$*
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -GH_TAPS=$* --top-module tb_hscale -Mdir $(BUILD)/t$*/obj $(SOURCES) \
	  > $(BUILD)/t$*/build.log 2>&1 || (tail -30 $(BUILD)/t$*/build.log; exit 1)

run: $(foreach t,$(TAPS),$(BUILD)/t$(t)/obj/Vtb_hscale $(BUILD)/t$(t)/vectors/case1.cfg)
	@passed=0; failed=0; \
	for taps in $(TAPS); do \
	  for case in $(CASES); do \
	    log=$(BUILD)/t$$taps/case$$case.log; \
	    $(BUILD)/t$$taps/obj/Vtb_hscale +dir=$(BUILD)/t$$taps/vectors +case=$$case +seed=$$case$(SEED) \
	      > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' $$log; then \
	      echo "PASS $$(grep '^case' $$log)"; passed=$$((passed + 1)); \
	    else \
	      echo "FAIL H_TAPS $$taps case $$case"; grep -E 'ERROR|Assert|%Error' $$log | head -6; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
