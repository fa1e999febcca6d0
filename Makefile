# Layout flow of the rxd block, its checks and continuous integration
#
# Each stage keeps a stamp with the hash of its inputs' contents, and runs again
# only when that hash changes. Later stages hang on the previous database in
# the same way (see the stage macro below).

DESIGN := rxd
TOP := rxd_top
THREADS := 8

BUILD_DIR := build/$(DESIGN)
RTL := rtl/rxd_pkg.sv $(filter-out rtl/rxd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/rxd_func.sdc

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
RC_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
CAPTURE_SDC := constraints/rxd_capture.sdc
PYTHON_EXE ?= python3

include tools/tools.mk

export THREADS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS RC_SETTINGS PDK_ROOT PYTHON_EXE
export FLOW_CAPTURE_SDC := $(abspath $(CAPTURE_SDC))
export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD := $(abspath $(BUILD_DIR))
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(abspath $(SDC))
export FLOW_NETLIST := $(FLOW_BUILD)/synth.v

FLOW_COMMON := flow/setup.tcl flow/settings.tcl tools/tools.mk $(PNR_HOOKS) \
  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(RC_SETTINGS) $(SDC) constraints/rxd_common.sdc

.PHONY: all synth floorplan place clean FORCE equiv ci model-tests solver-bench solver-mutants ci-signoff ci-readback readback-check eco-readback-check ci-early ci-floorplan ci-spares ci-scan \
  ci-xprop signoff signoff-parts signoff-run eco-signoff-run eco-clock-report eco-views-check ci-eco bench ci-steps ci-layout ci-clock \
  ci-equiv lanes-bench fifo-bench gating-bench gating-bench-eco gating-mutants clock-report interface-paths picture doc-pictures cts \
  route eco finish
all: place

# Rewrite a stamp only when the hash of its files and words changes: $(1) files, $(2) words
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step with its log and wall time: $(1) stage, $(2) command
define run_logged
@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports/$(1)
@echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"
@/usr/bin/time -f "$(1) %e s wall, %M kB peak" -o $(BUILD_DIR)/logs/$(1).time \
  $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -40 $(BUILD_DIR)/logs/$(1).log; exit 1; }
@cat $(BUILD_DIR)/logs/$(1).time
endef

# Synthesis
SYNTH_DIR := $(BUILD_DIR)/reports/synth
SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS)

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(TOP) $(THREADS) $(RTL) $(TOOL_VERSIONS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(call run_logged,synth,$(SYNTH_RUN))

synth: $(BUILD_DIR)/synth.v

# A layout stage: $(1) name, $(2) input database or netlist, $(3) its scripts.
# Later stages (cts, route, finish) join with one line each, such as
# $(eval $(call layout_stage,cts,$(BUILD_DIR)/place.odb,flow/cts.tcl)).
define layout_stage
LAYOUT_STAGES += $(1)

$(BUILD_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) $(3) $(FLOW_COMMON),$(THREADS) $(TOOL_VERSIONS))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	$$(call run_logged,$(1),env FLOW_REPORTS=$(abspath $(BUILD_DIR))/reports/$(1) $(PNR_RUN) flow/$(1).tcl)

$(1): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth.v,\
  flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/pin_places.tcl flow/scan_swap.tcl \
  flow/pdn.tcl))
$(eval $(call layout_stage,place,$(BUILD_DIR)/floorplan.odb,\
  flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/timing_report.tcl))

# Density picture of the placed design
$(BUILD_DIR)/reports/place/density.png: $(BUILD_DIR)/place.odb flow/density_image.tcl
	$(call run_logged,density_image,env FLOW_IMAGE=$(abspath $@) FLOW_DEF=$(abspath $(BUILD_DIR))/place.def $(VIEW_RUN) flow/density_image.tcl)

place: $(BUILD_DIR)/reports/place/density.png

# Clock trees, routing and the finished layout; these stages also time the
# fast corner and the capture mode
LATE_INPUTS := $(FAST_LIBS) $(CAPTURE_SDC) flow/clock_scenes.tcl
CLOCK_FILES := flow/clock_gates.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_eco_leaves.tcl
$(eval $(call layout_stage,cts,$(BUILD_DIR)/place.odb,flow/cts.tcl $(CLOCK_FILES) $(LATE_INPUTS)))
$(eval $(call layout_stage,route,$(BUILD_DIR)/cts.odb,flow/route.tcl flow/clock_ndr.tcl $(LATE_INPUTS)))
$(eval $(call layout_stage,eco,$(BUILD_DIR)/route.odb,flow/eco.tcl $(LATE_INPUTS)))
$(eval $(call layout_stage,finish,$(BUILD_DIR)/eco.odb,flow/finish.tcl flow/layout_checks.tcl flow/merge_gds.py \
  flow/def_wire_order.py $(LATE_INPUTS)))

# Clock report of the tree: insertion delay, macro lead and port skew. It
# follows the content of the routed database, since the ECO revision's run
# names its database old (-o) so as not to rebuild it.
CLOCK_REPORT_STAMP = $(BUILD_DIR)/reports/clock_report/inputs.stamp
$(CLOCK_REPORT_STAMP): FORCE
	$(call stamp,$(BUILD_DIR)/finish.odb scripts/clock_report.tcl,)

$(BUILD_DIR)/reports/clock_report/clock.rpt: $(BUILD_DIR)/finish.odb $(CLOCK_REPORT_STAMP) scripts/clock_report.tcl
	$(call run_logged,clock_report,env CLOCK_REPORT_DB=$(abspath $(BUILD_DIR))/finish.odb FLOW_REPORTS=$(abspath $(BUILD_DIR))/reports/clock_report $(PNR_RUN) scripts/clock_report.tcl)
	@grep "^clock report\|PASS\|FAIL" $(BUILD_DIR)/logs/clock_report.log > $@

clock-report: $(BUILD_DIR)/reports/clock_report/clock.rpt

# Worst paths by clock and by interface in every mode, on extracted wires
INTERFACE_PATHS_DIR := $(BUILD_DIR)/reports/interface_paths
SHIFT_SDC := constraints/rxd_shift.sdc
$(INTERFACE_PATHS_DIR)/interface_paths.rpt: $(BUILD_DIR)/finish.odb flow/interface_paths.tcl $(FLOW_COMMON) \
  $(LATE_INPUTS) $(SHIFT_SDC)
	$(call run_logged,interface_paths,env INTERFACE_PATHS_DB=$(abspath $(BUILD_DIR))/finish.odb \
	  FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) FLOW_REPORTS=$(abspath $(INTERFACE_PATHS_DIR)) \
	  $(PNR_RUN) flow/interface_paths.tcl)

interface-paths: $(INTERFACE_PATHS_DIR)/interface_paths.rpt

# Picture of the finished layout
$(BUILD_DIR)/reports/finish/layout.png: $(BUILD_DIR)/finish.odb scripts/layout_picture.tcl
	$(call run_logged,layout_picture,env LAYOUT_DEF=$(abspath $(BUILD_DIR))/final.def LAYOUT_IMAGE=$(abspath $@) $(VIEW_RUN) -gui scripts/layout_picture.tcl)

picture: $(BUILD_DIR)/reports/finish/layout.png

# The README's pictures, written by this rule into doc/: the base's layout
# with its spare cells in colour 7, and the ECO revision's two sites (the
# large spare islands) with the spares that the ECO connects in colour 7,
# reduced to a palette of 48 colours by ImageMagick
BASE_PICTURE_MARK := spare_*
ECO_PICTURE_SITES := spare_column_* spare_mark_*
$(BUILD_DIR)/reports/finish/layout_spares.png: $(BUILD_DIR)/finish.odb scripts/layout_picture.tcl
	$(call run_logged,layout_spares_picture,env LAYOUT_DEF=$(abspath $(BUILD_DIR))/final.def LAYOUT_IMAGE=$(abspath $@) \
	  LAYOUT_MARK="$(BASE_PICTURE_MARK)" $(VIEW_RUN) -gui scripts/layout_picture.tcl)

doc-pictures: $(BUILD_DIR)/reports/finish/layout_spares.png eco-layout
	$(call run_logged,eco_picture,env LAYOUT_DEF=$(abspath $(ECO_LAYOUT))/final.def \
	  LAYOUT_IMAGE=$(abspath $(ECO_LAYOUT))/reports/finish/site.png LAYOUT_MARK_FILE=$(abspath $(ECO_LAYOUT))/eco_spares_used.txt \
	  LAYOUT_SITES="$(ECO_PICTURE_SITES)" LAYOUT_MARGIN=35 LAYOUT_WIDTH=400 $(VIEW_RUN) -gui scripts/layout_picture.tcl)
	magick $< -colors 48 doc/layout.png
	magick $(ECO_LAYOUT)/reports/finish/site0.png $(ECO_LAYOUT)/reports/finish/site1.png -bordercolor white -border 2 \
	  +append -colors 48 doc/layout_eco.png

# The last stage that the flow defines; rules below name it with $$, so that
# stages defined further down count too
LAST_STAGE = $(lastword $(LAYOUT_STAGES))
.SECONDEXPANSION:

# Equivalence of the last stage's netlist with the RTL
include tools/equiv.mk

# Continuous integration: bench and constraints, the flow as far as it goes,
# equivalence, floorplan targets and the netlist simulations
SIGNOFF_CORES := 4
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# CI runs the flow to the finished layout and its GDS
CI_DEPTH := finish

ci:
	$(MAKE) --no-print-directory ci-steps LAST_STAGE=$(CI_DEPTH)

ci-steps: model-tests fifo-bench solver-bench solver-mutants ci-signoff mutant-proofs mutant-lanes-background gating-bench \
  $$(LAST_STAGE) ci-layout ci-readback ci-early \
  ci-equiv ci-floorplan ci-clock ci-spares ci-scan ci-xprop lanes-bench ci-eco

# The ECO revision: its bench on the patched copy, its stage on the routed
# base with the layout and ECO checks, and the equivalence of its netlist
ci-eco: eco-bench gating-bench-eco eco-check eco-masks eco-equiv eco-readback-check

# The equivalence of the last netlist with the RTL; a failure or a missing
# answer passes CI only while signoff/pending holds a layout_equiv row
ci-equiv:
	@if $(MAKE) --no-print-directory equiv; then \
	  if grep -q '^layout_equiv ' signoff/pending; then \
	    echo "equiv: FAIL, the check passes but signoff/pending still lists layout_equiv"; exit 1; fi; \
	elif grep -q '^layout_equiv ' signoff/pending; then \
	  echo "equiv: OPEN, listed in signoff/pending: $$(grep '^layout_equiv ' signoff/pending | cut -c33-)"; \
	else \
	  exit 1; \
	fi

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants

ci-early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/place.def

# The finished layout against the flow's gates (router and wiring faults,
# antennas, supplies, placement, constraint gaps, slack), and the same check
# seen to fail on faulty reports
ci-layout: $(BUILD_DIR)/finish.odb
	python3 scripts/check_layout.py --reports $(BUILD_DIR)/reports
	LAYOUT_FAULTS_DIR=build/layout-faults tests/faults/layout/run.sh

ci-clock: $(BUILD_DIR)/reports/clock_report/clock.rpt

# The finished DEF read back and extracted in a session of its own, as
# sign-off extracts it: every net's pins must join through its resistors
# (a DEF in the router's own order of wiring statements once left a net in
# two pieces there). The same check is seen to fail on a copy with one
# net's wires taken out. READBACK_BUILD names the layout folder (the ECO's
# too).
READBACK_BUILD ?= $(BUILD_DIR)
READBACK_DIR = $(READBACK_BUILD)/reports/readback
readback-check: $(READBACK_BUILD)/finish.odb scripts/readback_extract.tcl scripts/check_readback.py
	@mkdir -p $(READBACK_DIR)
	READBACK_DEF=$(abspath $(READBACK_BUILD))/final.def READBACK_SPEF=$(abspath $(READBACK_DIR))/final.spef \
	  $(EXTRACT_RUN) scripts/readback_extract.tcl > $(READBACK_DIR)/extract.log 2>&1 || { tail -20 $(READBACK_DIR)/extract.log; exit 1; }
	python3 scripts/check_readback.py $(READBACK_DIR)/final.spef

ci-readback: readback-check
	python3 scripts/cut_net_wires.py $(BUILD_DIR)/final.def $(BUILD_DIR)/reports/readback/cut.def
	READBACK_DEF=$(abspath $(BUILD_DIR))/reports/readback/cut.def READBACK_SPEF=$(abspath $(BUILD_DIR))/reports/readback/cut.spef \
	  $(EXTRACT_RUN) scripts/readback_extract.tcl > $(BUILD_DIR)/reports/readback/cut.log 2>&1 || { tail -20 $(BUILD_DIR)/reports/readback/cut.log; exit 1; }
	@if python3 scripts/check_readback.py $(BUILD_DIR)/reports/readback/cut.spef > $(BUILD_DIR)/reports/readback/cut.out; then \
	  echo "FAIL readback fault cut_net_wires: the check passed a net with a pin apart"; exit 1; \
	else echo "readback fault cut_net_wires: seen to fail: $$(grep -m 1 'pieces' $(BUILD_DIR)/reports/readback/cut.out)"; fi

eco-readback-check: eco-layout
	$(MAKE) --no-print-directory readback-check READBACK_BUILD=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/finish.odb

# Spare islands of the finished layout against the flow's settings, with the
# ECO's modules mapped onto the spare types, and the same check seen to fail
# on broken copies of the layout
SPARE_MODULES := column=rxd_flag_column mark=rxd_flag_window
SPARE_NETLISTS = $(foreach pair,$(SPARE_MODULES),$(firstword $(subst =, ,$(pair)))=$(ECO_SPARE_MAP_DIR)/$(lastword $(subst =, ,$(pair)))/synth.v)

ci-spares: $(BUILD_DIR)/finish.odb eco-spare-map
	python3 scripts/check_spares.py --def $(BUILD_DIR)/final.def $(addprefix --eco-netlist ,$(SPARE_NETLISTS))
	SPARES_FAULTS_DIR=build/spares-faults tests/faults/spares/run.sh $(BUILD_DIR)/final.def \
	  $(foreach pair,$(SPARE_NETLISTS),$(lastword $(subst =, ,$(pair))))

ci-floorplan: $(BUILD_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/place.def
	@mkdir -p $(BUILD_DIR)/reports/floorplan_faults
	sed -f tests/faults/pin_moved.sed $(BUILD_DIR)/place.def > $(BUILD_DIR)/reports/floorplan_faults/pin_moved.def
	@if cmp -s $(BUILD_DIR)/place.def $(BUILD_DIR)/reports/floorplan_faults/pin_moved.def; then \
	  echo "FAIL floorplan fault pin_moved: the fault changes nothing"; exit 1; fi
	@if python3 scripts/check_floorplan.py --def $(BUILD_DIR)/reports/floorplan_faults/pin_moved.def --only pin_places \
	  > $(BUILD_DIR)/reports/floorplan_faults/pin_moved.out; then \
	  echo "FAIL floorplan fault pin_moved: the pin check passed a moved pin"; exit 1; \
	else echo "floorplan fault pin_moved: seen to fail: $$(grep -m 1 '^FAIL' $(BUILD_DIR)/reports/floorplan_faults/pin_moved.out | cut -c1-160)"; fi

ci-scan: $(LAYOUT_NETLIST)
	scripts/scan_shift_sim.sh $(LAYOUT_NETLIST)

ci-xprop: $(LAYOUT_NETLIST)
	scripts/xprop_sim.sh $(LAYOUT_NETLIST)

# The bit-exact model's own unit tests, which also compare the committed
# bench cases with what the case generator writes now
model-tests:
	PYTHONPATH=model python3 -m unittest discover -s tests/model

# The testbench on its own, two-state runs and the four-state one
bench:
	FOUR_STATE_SIM="$(BENCH_SIM_RUN)" scripts/run_bench.sh

# A second build at 7 lanes, whose lane frame of 126 cycles has an idle tail
lanes-bench:
	scripts/lanes_bench.sh 7

# Unit benches of the multiply-add and the solver against the model, at 4, 7
# and 9 lanes, and the solver bench on each sign-off survivor that it kills
# and on hand mutants of the conditioning and error-bound tests
solver-bench:
	BUILD=$(abspath build/solver) THREADS=4 tests/unit/solver/run.sh 4 7 9

solver-mutants:
	JOBS=4 tests/unit/solver/run_mutants.sh $(CURDIR) $(abspath build/solver-mutants)

# Unit bench of the output unit and the score FIFO under resets of either
# clock, with the design's synchronizer and with the bench model that
# resolves near-edge changes at random
fifo-bench:
	$(MAKE) --no-print-directory -C tests/unit/fifo run BUILD=$(abspath build/fifo)

# Clock-gate bench: each gate's window against the column step, every gate
# open under scan_en, and macro accesses cut by a reset in mid-operation, on
# the base RTL and on the ECO revision's patched copy. Its mutants are the
# survivors of sign-off's mutation check that only the gating makes possible.
GATING_BUILD := $(abspath build/gating)

gating-bench:
	$(MAKE) --no-print-directory -C tests/unit/gating run BUILD=$(GATING_BUILD)/base

gating-bench-eco: eco-tree
	$(MAKE) --no-print-directory -C tests/unit/gating run TREE=$(abspath $(ECO_TREE)) REVISION=eco BUILD=$(GATING_BUILD)/eco

gating-mutants: gating-bench gating-bench-eco
	tests/unit/gating/run_mutants.sh $(CURDIR) $(abspath $(ECO_TREE)) $(GATING_BUILD)/mutants

# Sign-off: every stage to GDS, the whole sign-off run and the project's own
# checks. Parts that exist run; a stage that the flow lacks fails the target.
SIGNOFF_STAGES := floorplan place cts route eco finish

signoff:
	@$(MAKE) --no-print-directory -k signoff-parts; \
	status=$$?; \
	missing="$(filter-out $(LAYOUT_STAGES),$(SIGNOFF_STAGES))"; \
	if [ -n "$$missing" ]; then \
	  echo "signoff: FAIL, the flow has no stage $$missing yet, so no GDS is built"; \
	  exit 1; \
	fi; \
	exit $$status

signoff-parts: $$(LAST_STAGE) signoff-run ci-layout equiv ci-floorplan ci-clock ci-spares ci-scan ci-xprop lanes-bench \
  interface-paths views-check views-rc-check rc-spread eco-check eco-masks eco-equiv eco-signoff-run eco-clock-report \
  eco-views-check eco-views-rc-check eco-rc-spread

# The views' parasitics are compared with those of their revision's whole
# sign-off run, which empties its folder first
ifneq ($(filter signoff-parts,$(MAKECMDGOALS)),)
views-rc-check: signoff-run
eco-views-rc-check: eco-signoff-run
endif

# The finish stage writes final.def, final.v and final.gds beside finish.odb
# A release run takes SIGNOFF_FLAGS=--release, which compares with the record
SIGNOFF_FLAGS := --record

signoff-run: $(BUILD_DIR)/finish.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D layout=$(BUILD_DIR) $(SIGNOFF_FLAGS)

# The ECO revision's whole sign-off runs in the patched copy, whose record
# file then holds both revisions' figures
eco-signoff-run: eco-layout
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	cp $(ECO_TREE)/runs/signoff.csv runs/signoff.csv

# The ECO revision's clock report, on its routed database
eco-clock-report: eco-layout
	$(MAKE) --no-print-directory clock-report BUILD_DIR=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/finish.odb
	@cat $(ECO_LAYOUT)/reports/clock_report/clock.rpt

# The ECO revision's views, from its routed database
eco-views-check: eco-layout
	$(MAKE) --no-print-directory views-check BUILD_DIR=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/finish.odb

include eco/eco.mk
include flow/views.mk
include flow/rc_spread.mk
include flow/power.mk
include tests/mutants/mutant_proofs.mk

clean:
	rm -rf $(BUILD_DIR)

FORCE:
