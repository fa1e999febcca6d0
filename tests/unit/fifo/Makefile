# Unit bench of the output unit and the score FIFO. Two builds: one with the
# design's synchronizer, one with the bench model that resolves near-edge
# changes at random.

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD ?= $(ROOT)/build/output
JOBS ?= 2
SEED ?= 1

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j $(JOBS) --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-ZERODLY --top-module tb_fifo

DESIGN := $(RTL)/rxd_pkg.sv $(RTL)/rxd_reset_sync.sv $(RTL)/rxd_clock_gate.sv \
  ../common/sg13g2_slgcp_1.sv $(RTL)/rxd_fifo_flush.sv $(RTL)/rxd_async_fifo.sv $(RTL)/rxd_output.sv
BENCH := tb_fifo.sv

RUN = +verilator+rand+reset+2 +verilator+seed+$(1)

.PHONY: all run clean

all: run

$(BUILD)/design_sync/Vtb_fifo: $(DESIGN) $(RTL)/rxd_sync.sv $(BENCH)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/design_sync $(DESIGN) $(RTL)/rxd_sync.sv $(BENCH)

$(BUILD)/model_sync/Vtb_fifo: $(DESIGN) model/rxd_sync.sv $(BENCH)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/model_sync $(DESIGN) model/rxd_sync.sv $(BENCH)

# clocks at 6.667 and 8.0 ns, then a faster clk_mem and a slow beat
run: $(BUILD)/design_sync/Vtb_fifo $(BUILD)/model_sync/Vtb_fifo
	$(BUILD)/design_sync/Vtb_fifo $(call RUN,$(SEED)) +core_period=6.667 +mem_period=8.0 +mem_phase=1.234
	$(BUILD)/model_sync/Vtb_fifo $(call RUN,$(SEED)) +core_period=6.667 +mem_period=8.0 +mem_phase=2.5
	$(BUILD)/model_sync/Vtb_fifo $(call RUN,$(SEED)) +core_period=6.667 +mem_period=5.1 +mem_phase=0.37
	$(BUILD)/model_sync/Vtb_fifo $(call RUN,$(SEED)) +core_period=6.667 +mem_period=6.71 +mem_phase=3.9

clean:
	rm -rf $(BUILD)/design_sync $(BUILD)/model_sync
