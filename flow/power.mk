# Power breakdown of a routed layout at the typical corner on the workload,
# made from the activity, parasitics, SRAM views and layout of a finished
# sign-off run, which is only read. POWER_RUN names that run's folder; the
# other inputs default to its files and can each be given on their own.

POWER_RUN ?= build/signoff/$(DESIGN)
POWER_DIR = $(BUILD_DIR)/reports/power
POWER_THREADS := 2

POWER_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_RUN)/power/macro0.lib $(POWER_RUN)/power/macro1.lib
POWER_DB = $(POWER_RUN)/layout/final.odb
POWER_NETLIST = $(POWER_RUN)/layout/final.v
POWER_SPEF = $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_PORTS = $(POWER_RUN)/power/ports.sdc
POWER_ACTIVITY = $(POWER_RUN)/activity/activity.tcl
POWER_BENCH_LOG = $(POWER_RUN)/activity/run.log
POWER_REPORT_JSON = $(POWER_RUN)/report.json
POWER_CLOCKS := clk_core clk_mem
POWER_GATE_CELLS := sg13g2_slgcp_1

# The count run repeats the activity run's bench run on the same netlist
POWER_CASE := workload
POWER_BENCH_ARGS := +test=$(POWER_CASE) +period_ns=6.667
POWER_STIMULUS := tests/cases/$(POWER_CASE).stim.hex
POWER_COUNT_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
POWER_COUNT_PACKAGES = $(filter %_pkg.sv,$(RTL))
POWER_BENCH := tb/rxd_tb.sv

POWER_TABLE_ENV = POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
  POWER_PORTS=$(POWER_PORTS) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CLOCKS="$(POWER_CLOCKS)" \
  POWER_GATE_CELLS="$(POWER_GATE_CELLS)"
POWER_TABLE_INPUTS = $(POWER_LIBS) $(POWER_DB) $(POWER_SPEF) $(POWER_PORTS) $(POWER_ACTIVITY)
POWER_COUNT_INPUTS = $(POWER_NETLIST) $(POWER_COUNT_PACKAGES) $(POWER_BENCH) $(POWER_COUNT_MODELS) $(POWER_STIMULUS)

# Power of every cell and the traced clock network
$(POWER_DIR)/tables.stamp: FORCE
	$(call stamp,$(POWER_TABLE_INPUTS) scripts/power_breakdown.tcl,$(POWER_TABLE_ENV))

$(POWER_DIR)/data/power_instances.tsv: $(POWER_DIR)/tables.stamp
	@rm -rf $(POWER_DIR)/data
	$(call run_logged,power,env $(POWER_TABLE_ENV) POWER_DATA=$(abspath $(POWER_DIR))/data \
	  $(POWER_STA_RUN) scripts/power_breakdown.tcl)

# SRAM accesses of the same bench run on the layout's netlist, counted at
# each macro by a module bound to the kit's macro models
$(POWER_DIR)/count.stamp: FORCE
	$(call stamp,$(POWER_COUNT_INPUTS) scripts/power_sram_count.sv,$(POWER_BENCH_ARGS) $(GATE_SIM))

$(POWER_DIR)/sram_count/run.log: $(POWER_DIR)/count.stamp
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(POWER_COUNT_MODELS)) $(POWER_COUNT_PACKAGES) \
	  $(POWER_NETLIST) $(POWER_BENCH) scripts/power_sram_count.sv > $(@D)/files.f
	$(GATE_SIM) $(@D)/files.f $(POWER_BENCH_ARGS) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# The report, which stops on an input that it cannot read and fails when
# its total misses sign-off's power figure
$(POWER_DIR)/power_breakdown.rpt: $(POWER_DIR)/data/power_instances.tsv $(POWER_DIR)/sram_count/run.log \
  scripts/power_breakdown.py $(POWER_REPORT_JSON) $(POWER_BENCH_LOG) $(POWER_STIMULUS)
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --report-json $(POWER_REPORT_JSON) \
	  --bench-log $(POWER_BENCH_LOG) --data $(POWER_DIR)/data --counts $(POWER_DIR)/sram_count/run.log \
	  --stimulus $(POWER_STIMULUS) --clocks "$(POWER_CLOCKS)" --out $(POWER_DIR) \
	  --input "Liberty=$(POWER_LIBS)" --input layout=$(POWER_DB) --input parasitics=$(POWER_SPEF) \
	  --input "port loads=$(POWER_PORTS)" --input activity=$(POWER_ACTIVITY) --input "count netlist=$(POWER_NETLIST)"

# The same steps seen to stop on broken copies of their inputs
power-faults: $(POWER_DIR)/power_breakdown.rpt
	env $(POWER_TABLE_ENV) POWER_STA_RUN="$(POWER_STA_RUN)" POWER_FAULTS_DIR=$(POWER_DIR)/faults \
	  tests/faults/power_breakdown/run.sh $(POWER_REPORT_JSON) $(POWER_BENCH_LOG) $(POWER_STIMULUS) $(POWER_DIR)

power-breakdown: $(POWER_DIR)/power_breakdown.rpt power-faults

.PHONY: power-breakdown power-faults

# The side-by-side release figures (scripts/release_figures.py) seen to stop
# on broken copies of one column's inputs: by default this build's sign-off
# run, clock report, final DEF and power breakdown
RELEASE_FIGURES_INPUTS = $(POWER_REPORT_JSON) $(BUILD_DIR)/reports/clock_report/clock.rpt $(BUILD_DIR)/final.def \
  $(POWER_DIR)/power_breakdown.rpt

release-figures-faults:
	RELEASE_FIGURES_FAULTS_DIR=$(BUILD_DIR)/reports/release_figures_faults \
	  tests/faults/release_figures/run.sh $(RELEASE_FIGURES_INPUTS)

.PHONY: release-figures-faults
