# Layout flow of the rxd block: synthesis, floorplan, placement
#
# Each stage keeps a stamp with the hash of its inputs' contents, and runs again
# only when that hash changes. Later stages hang on the previous database in
# the same way (see the stage macro below).

DESIGN := rxd
TOP := rxd_top
THREADS := 6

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
RC_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

include tools/tools.mk

export THREADS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS RC_SETTINGS
export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD := $(abspath $(BUILD_DIR))
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(abspath $(SDC))
export FLOW_NETLIST := $(FLOW_BUILD)/synth.v

FLOW_COMMON := flow/setup.tcl flow/settings.tcl tools/tools.mk Makefile \
  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(RC_SETTINGS) $(SDC)

.PHONY: all synth floorplan place clean FORCE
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
$(BUILD_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) $(3) $(FLOW_COMMON),$(THREADS) $(TOOL_VERSIONS))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	$$(call run_logged,$(1),env FLOW_REPORTS=$(abspath $(BUILD_DIR))/reports/$(1) $(PNR_RUN) flow/$(1).tcl)

$(1): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth.v,\
  flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl))
$(eval $(call layout_stage,place,$(BUILD_DIR)/floorplan.odb,\
  flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl))

# Density picture of the placed design
$(BUILD_DIR)/reports/place/density.png: $(BUILD_DIR)/place.odb flow/density_image.tcl
	$(call run_logged,density_image,env FLOW_IMAGE=$(abspath $@) FLOW_DEF=$(abspath $(BUILD_DIR))/place.def $(VIEW_RUN) flow/density_image.tcl)

place: $(BUILD_DIR)/reports/place/density.png

clean:
	rm -rf $(BUILD_DIR)

FORCE:
