# Video receiver and FIFO testbench. The units under test can be swapped for
# other copies with VIDEO_IN= and VIDEO_FIFO=, and BUILD= keeps their build apart.
ROOT       := $(abspath ../../..)
BUILD      ?= $(ROOT)/build/unit/video
VIDEO_IN   ?= $(ROOT)/rtl/scl_video_in.sv
VIDEO_FIFO ?= $(ROOT)/rtl/scl_video_fifo.sv

SOURCES := $(VIDEO_IN) $(VIDEO_FIFO) $(ROOT)/rtl/scl_sync.sv $(ROOT)/rtl/scl_reset_sync.sv tb_video.sv

RUNS := vid_ps=13468,seed=1 vid_ps=10000,seed=2 vid_ps=13468,seed=3 vid_ps=10000,seed=4 vid_ps=6000,seed=5,overflow

.PHONY: all run
all: run

$(BUILD)/obj/Vtb_video: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_video -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)

run: $(BUILD)/obj/Vtb_video
	@status=0; \
	for run in $(RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  seed=$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'); \
	  $(BUILD)/obj/Vtb_video $$args +verilator+seed+$$seed > $(BUILD)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BUILD)/$$run.log && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' $(BUILD)/$$run.log; then \
	    echo "PASS $$run: $$(grep '^vid_ps' $(BUILD)/$$run.log)"; \
	  else \
	    echo "FAIL $$run"; grep -E 'FAIL|Assert|Error' $(BUILD)/$$run.log | head -10; status=1; \
	  fi; \
	done; \
	exit $$status
