# Unit bench of the front end: input unit, line buffer, column sums and
# covariance former against the reference model's A and b. Two builds, one at
# the step of the planned lane count and one at the shortest step (12 cycles).

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD ?= $(ROOT)/build/frontend
JOBS ?= 2
SEED ?= 1
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j $(JOBS) --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -DFUNCTIONAL --top-module tb_frontend

DESIGN := $(RTL)/rxd_pkg.sv $(RTL)/rxd_frontend_pkg.sv $(RTL)/rxd_clock_gate.sv \
  $(RTL)/rxd_sram_256x64.sv $(RTL)/rxd_sram_256x16.sv $(RTL)/rxd_input.sv \
  $(RTL)/rxd_line_slice.sv $(RTL)/rxd_line_buffer.sv $(RTL)/rxd_outer_product.sv \
  $(RTL)/rxd_column_slice.sv $(RTL)/rxd_column_sum.sv $(RTL)/rxd_int_to_fp32.sv \
  $(RTL)/rxd_covariance.sv
MODELS := ../common/sg13g2_slgcp_1.sv $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH := rxd_frontend_top.sv tb_frontend.sv

RUN = +verilator+rand+reset+2 +verilator+seed+$(SEED) +cases=$(BUILD)/cases

.PHONY: all run clean

all: run

$(BUILD)/cases/expected.txt: frontend_cases.py $(wildcard $(ROOT)/model/rxd_model/*.py)
	python3 frontend_cases.py $(BUILD)/cases --seed $(SEED)

$(BUILD)/step_default/Vtb_frontend: $(DESIGN) $(MODELS) $(BENCH)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/step_default $(DESIGN) $(MODELS) $(BENCH)

$(BUILD)/step_12/Vtb_frontend: $(DESIGN) $(MODELS) $(BENCH)
	$(VERILATOR) $(VERILATOR_FLAGS) -GSTEP=12 -Mdir $(BUILD)/step_12 $(DESIGN) $(MODELS) $(BENCH)

run: $(BUILD)/cases/expected.txt $(BUILD)/step_default/Vtb_frontend $(BUILD)/step_12/Vtb_frontend
	$(BUILD)/step_default/Vtb_frontend $(RUN)
	$(BUILD)/step_12/Vtb_frontend $(RUN)

clean:
	rm -rf $(BUILD)/cases $(BUILD)/step_default $(BUILD)/step_12
