# Clock-gate bench of the detector: the top on cases of tests/cases, with the
# gates' windows, scan_en and mid-operation resets checked against the
# specification. TREE is the checkout whose design description lists the
# sources (the ECO revision's patched copy for its run), RTL their folder.

ROOT := $(abspath ../../..)
TREE ?= $(ROOT)
RTL ?= $(TREE)/rtl
BUILD ?= $(ROOT)/build/gating/base
REVISION ?= base
JOBS ?= 2
SEED ?= 1
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j $(JOBS) --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -DFUNCTIONAL --top-module tb_gating

# sources in the order of the design description, from the RTL folder
DESIGN := $(patsubst rtl/%,$(RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TREE)/design.json))
MODELS := ../common/sg13g2_slgcp_1.sv $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH := gating_pkg.sv gate_monitor.sv tb_gating.sv

RUN = +verilator+rand+reset+2 +verilator+seed+$(SEED) +cases=$(ROOT)/tests/cases $(if $(filter eco,$(REVISION)),+revision=eco)

.PHONY: all run clean

all: run

$(BUILD)/Vtb_gating: $(DESIGN) $(MODELS) $(BENCH) $(TREE)/design.json
	@test -n "$(DESIGN)" || { echo "gating: no sources listed in $(TREE)/design.json"; exit 1; }
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD) $(MODELS) $(DESIGN) $(BENCH) > $(BUILD).build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BUILD).build.log; echo "gating: the build failed, see $(BUILD).build.log"; exit 1; }

# A run passes only on its closing GATING PASS line
run: $(BUILD)/Vtb_gating
	$(BUILD)/Vtb_gating $(RUN) > $(BUILD).log 2>&1 || true
	@grep 'GATING\|^FIGURE\|^scan\|^scores' $(BUILD).log | head -60
	@grep -q '^GATING PASS' $(BUILD).log

clean:
	rm -rf $(BUILD) $(BUILD).log $(BUILD).build.log
