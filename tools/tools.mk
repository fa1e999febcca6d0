# Tools of the flow and their options; the Makefile names none of them

SYNTH_EXE := gatesyn
PNR_EXE := laypnr
VIEW_EXE := openroad

# Synthesis: one Tcl script, its settings in the environment
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold
SYNTH_KEEP_MODULES := rxd_input rxd_line_buffer rxd_line_slice rxd_column_sum rxd_column_slice \
  rxd_outer_product rxd_covariance rxd_solver rxd_lane rxd_output
SYNTH_RUN = env SYNTH_TOP=$(TOP) SYNTH_NETLIST=$(abspath $(BUILD_DIR))/synth.v SYNTH_STAGES=$(abspath $(BUILD_DIR))/synth_stages \
  SYNTH_REPORTS=$(abspath $(SYNTH_DIR)) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEF) $(MACRO_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" SIGNOFF_SDC_DIR=/opt/signoff \
  $(SYNTH_EXE) --run-record $(abspath $(SYNTH_DIR))/run_record.json tools/synth.tcl

# Place and route: OpenROAD Tcl, one session a stage; the layout scripts'
# steps that need the tool's own commands are procedures in this file
PNR_RUN = $(PNR_EXE) -threads $(THREADS) -exit
PNR_HOOKS := tools/pnr_hooks.tcl
export FLOW_TOOL_HOOKS := $(abspath $(PNR_HOOKS))

# Pictures come from the open tool's viewer, without a display
VIEW_RUN = env QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -threads $(THREADS) -exit

# Parasitics of the hand-off views come from the open tool's extractor on the
# finished DEF, the extraction that sign-off's timing reads. The layout tool's
# own extraction gave 10.6% more capacitance per net on average.
EXTRACT_RUN = $(VIEW_EXE) -no_init -no_splash -threads $(THREADS) -exit

# The power breakdown uses the open tool's timer on a sign-off run's inputs,
# as sign-off's own power figure does
POWER_STA_RUN = $(VIEW_EXE) -no_init -no_splash -threads $(POWER_THREADS) -exit

# Versions go into each stage's stamp
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1) $(shell $(PNR_EXE) -version 2>&1 | tail -1)

# Four-state netlist simulation with the kit's cell models, specify blocks off; ends in its file-list option
GATE_SIM := poppy sim --threads 2 --build-threads 2 -nospecify -f
export GATE_SIM

# Four-state run of the top-level testbench, beside the two-state runs
BENCH_SIM_RUN := poppy sim --threads 2 --build-threads 2 --top rxd_tb -f

# Every executable that the flow, the checks and sign-off call
TOOLS_NEEDED := $(SYNTH_EXE) $(PNR_EXE) $(VIEW_EXE) poppy eqcheck verilator signoff klayout sby yosys yices-smt2
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed" >&2; exit 1; }; \
	done
	@echo "tools: all installed"
.PHONY: tools-check
