# ECO layout: the new modules' gates go into the base's routed database,
# which is then filled and streamed as the base is. Synthesis runs in the
# patched copy, through its own Makefile, so that its stamps and scripts are
# the base's.

# The copy's own make, which the rules below call, reads this file too and
# must not take its rules: ECO_COPY is set there
ifeq ($(ECO_COPY),)

# The base build whose routed and repaired database, before fill, the ECO
# starts from (ECO_BASE=FOLDER takes another build of the same flow)
ECO_BASE ?= $(BUILD_DIR)
ECO_MAP := eco/insert.map
ECO_SYNTH := $(ECO_DIR)/synth
ECO_MODULES_DIR := $(ECO_DIR)/modules
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_MODULE_SDC := constraints/rxd_eco_module.sdc

# New modules: the RTL files that the patches add, one module a file. These
# are read once the copy exists, so the targets below run make again on it.
ECO_NEW_RTL = $(filter-out $(addprefix $(ECO_TREE)/,$(RTL)),$(wildcard $(ECO_TREE)/rtl/*.sv))
ECO_MODULES = $(basename $(notdir $(ECO_NEW_RTL)))
ECO_MODULE_NETLISTS = $(foreach module,$(ECO_MODULES),$(ECO_MODULES_DIR)/$(module)/synth.v)
ECO_CLOCK_PORTS = $(sort $(shell awk '!/^\#/ && $$3 == "clock" {sub(/\[.*/, "", $$2); print $$2}' $(ECO_MAP)))

# Run a step of the ECO with its log and wall time: $(1) stage, $(2) command
define eco_logged
@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports/$(1)
@echo "eco $(1): running, log in $(ECO_LAYOUT)/logs/$(1).log"
@/usr/bin/time -f "eco $(1) %e s wall, %M kB peak" -o $(ECO_LAYOUT)/logs/$(1).time \
  $(2) > $(ECO_LAYOUT)/logs/$(1).log 2>&1 || { tail -40 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }
@cat $(ECO_LAYOUT)/logs/$(1).time
endef

# The whole ECO RTL, the reference of sign-off's equivalence check
$(ECO_SYNTH)/synth.v: FORCE
	@$(MAKE) --no-print-directory -C $(ECO_TREE) ECO_COPY=1 synth BUILD_DIR=$(abspath $(ECO_SYNTH))

# Each new module alone, as top, with the clock ports that the map names
$(ECO_MODULES_DIR)/%/module.sdc: $(ECO_MODULE_SDC) $(ECO_MAP) FORCE
	@mkdir -p $(@D)
	@grep -q '^set eco_clock_ports {}$$' $(ECO_MODULE_SDC) || { echo "eco: $(ECO_MODULE_SDC) has no line for the clock ports"; exit 1; }
	@sed 's/^set eco_clock_ports {}$$/set eco_clock_ports {$(ECO_CLOCK_PORTS)}/' $(ECO_MODULE_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO_MODULES_DIR)/%/module.sdc
$(ECO_MODULES_DIR)/%/synth.v: $(ECO_MODULES_DIR)/%/module.sdc FORCE
	@$(MAKE) --no-print-directory -C $(ECO_TREE) ECO_COPY=1 synth TOP=$* BUILD_DIR=$(abspath $(@D)) \
	  SDC=$(abspath $<) SYNTH_KEEP_MODULES=

# ECO stage on the base's eco.odb: routed and repaired, with no fill to take
# out of the reserves, as the base's finish stage reads it
ECO_STAGE_INPUTS = $(ECO_BASE)/eco.odb $(ECO_BASE)/scan_chains.txt $(ECO_MAP) $(ECO_SYNTH)/synth.v \
  $(ECO_MODULE_NETLISTS) flow/eco_change.tcl $(LATE_INPUTS) $(FLOW_COMMON)

$(ECO_LAYOUT)/eco.stamp: $$(ECO_STAGE_INPUTS) FORCE
	$(call stamp,$(ECO_STAGE_INPUTS),$(THREADS) $(TOOL_VERSIONS) $(ECO_MODULE_NETLISTS))

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/eco.stamp
	$(call eco_logged,eco,env FLOW_BUILD=$(abspath $(ECO_LAYOUT)) FLOW_REPORTS=$(abspath $(ECO_LAYOUT))/reports/eco \
	  ECO_BASE_DB=$(abspath $(ECO_BASE))/eco.odb ECO_BASE_CHAINS=$(abspath $(ECO_BASE))/scan_chains.txt \
	  ECO_MAP=$(abspath $(ECO_MAP)) ECO_SYNTH_NETLIST=$(abspath $(ECO_SYNTH))/synth.v \
	  ECO_MODULE_NETLISTS="$(abspath $(ECO_MODULE_NETLISTS))" $(PNR_RUN) flow/eco_change.tcl)

# Fill, checks and GDS: the base's finish stage, on the ECO's folder
$(ECO_LAYOUT)/finish.stamp: $(ECO_LAYOUT)/eco.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/eco.odb flow/finish.tcl flow/merge_gds.py $(LATE_INPUTS) $(FLOW_COMMON),$(THREADS) $(TOOL_VERSIONS))

$(ECO_LAYOUT)/finish.odb: $(ECO_LAYOUT)/finish.stamp
	$(call eco_logged,finish,env FLOW_BUILD=$(abspath $(ECO_LAYOUT)) FLOW_REPORTS=$(abspath $(ECO_LAYOUT))/reports/finish \
	  $(PNR_RUN) flow/finish.tcl)

eco-synth: eco-tree
	@$(MAKE) --no-print-directory eco-synth-parts

eco-synth-parts: $(ECO_SYNTH)/synth.v $$(ECO_MODULE_NETLISTS)
	@test -n "$(ECO_MODULES)" || { echo "eco: the patches add no RTL module"; exit 1; }

eco-layout: eco-synth
	@$(MAKE) --no-print-directory $(ECO_LAYOUT)/finish.odb

# The layout's own gates, as for the base, and the ECO's limits
eco-check: eco-layout
	python3 scripts/check_layout.py --reports $(ECO_LAYOUT)/reports
	python3 scripts/check_eco.py --base-def $(ECO_BASE)/eco.def --base-netlist $(ECO_BASE)/final.v \
	  --eco-def $(ECO_LAYOUT)/final.def --eco-netlist $(ECO_LAYOUT)/final.v

# The ECO's routed netlist against the ECO RTL, by the project's equivalence
# check run in the copy; -o keeps the copy's make from building the layout
eco-equiv: eco-layout
	@$(MAKE) --no-print-directory -C $(ECO_TREE) ECO_COPY=1 equiv BUILD_DIR=$(abspath $(ECO_LAYOUT)) LAST_STAGE=finish \
	  EQUIV_DIR=$(abspath $(ECO_DIR))/equiv -o $(abspath $(ECO_LAYOUT))/finish.odb

# Sign-off's frozen and equiv checks, from the copy, on these builds
eco-frozen: eco-layout
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) --only frozen,equiv -j $(SIGNOFF_CORES) \
	  -D eco=$(abspath $(ECO_DIR)) -D base=$(abspath $(ECO_BASE)) --out $(abspath $(ECO_DIR))/signoff-frozen

.PHONY: eco-synth eco-synth-parts eco-layout eco-check eco-equiv eco-frozen

endif
