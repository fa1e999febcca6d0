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

# Each new module mapped onto the spare cells' types alone, flops on their
# plain twins, which sizes the large spare islands (scripts/check_spares.py)
ECO_SPARE_MAP_DIR := $(ECO_DIR)/spare_map
SPARE_TYPES = $(shell printf '%s\n' 'source flow/settings.tcl' \
  'set types [concat [dict keys $$spare_mix] [dict keys $$spare_column_mix] [dict keys $$spare_mark_mix]]' \
  'foreach {plain scan} $$scan_flops {set types [lmap type $$types {expr {$$type eq $$scan ? $$plain : $$type}}]}' \
  'puts [lsort -unique $$types]' | tclsh)
KIT_CELLS = $(shell sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\)"\{0,1\} *).*/\1/p' $(firstword $(SLOW_LIBS)))
ECO_SPARE_NETLISTS = $(foreach module,$(ECO_MODULES),$(ECO_SPARE_MAP_DIR)/$(module)/synth.v)

$(ECO_SPARE_MAP_DIR)/%/synth.v: $(ECO_MODULES_DIR)/%/module.sdc FORCE
	@test -n "$(SPARE_TYPES)" || { echo "eco: no spare types in flow/settings.tcl"; exit 1; }
	@rm -f $(@D)/synth.stamp
	@$(MAKE) --no-print-directory -C $(ECO_TREE) ECO_COPY=1 synth TOP=$* BUILD_DIR=$(abspath $(@D)) \
	  SDC=$(abspath $<) SYNTH_KEEP_MODULES= SYNTH_DONT_USE="$(filter-out $(SPARE_TYPES),$(KIT_CELLS))"
	@grep -E '^ +[0-9]+ +[0-9.]+ +(sg13g2|cells)' $(@D)/reports/synth/cells.rpt

eco-spare-map: eco-tree
	@$(MAKE) --no-print-directory eco-spare-map-parts

eco-spare-map-parts: $$(ECO_SPARE_NETLISTS)
	@test -n "$(ECO_MODULES)" || { echo "eco: the patches add no RTL module"; exit 1; }

# ECO stage on metal and via layers only, on the base's finished layout:
# the modules' cells are spares of the base (ECO_SPARE_MAP names each), and
# only the nets whose pins change are routed, every other wire held
ECO_SPARE_MAP := eco/spares.map
ECO_STAGE_INPUTS = $(ECO_BASE)/finish.odb $(ECO_MAP) $(ECO_SPARE_MAP) $(ECO_SPARE_NETLISTS) \
  flow/eco_spares.tcl flow/eco_netlist.tcl flow/eco_settings.tcl $(FLOW_COMMON)
ECO_STAGE_ENV = env FLOW_BUILD=$(abspath $(ECO_LAYOUT)) FLOW_REPORTS=$(abspath $(ECO_LAYOUT))/reports/eco \
  ECO_BASE_DB=$(abspath $(ECO_BASE))/finish.odb ECO_MAP=$(abspath $(ECO_MAP)) \
  ECO_MODULE_NETLISTS="$(abspath $(ECO_SPARE_NETLISTS))"

$(ECO_LAYOUT)/eco.stamp: $$(ECO_STAGE_INPUTS) FORCE
	$(call stamp,$(ECO_STAGE_INPUTS),$(THREADS) $(TOOL_VERSIONS) $(ECO_SPARE_NETLISTS))

# The reconnected database, its DEF and the list of nets to route
$(ECO_LAYOUT)/patched.def: $(ECO_LAYOUT)/eco.stamp
	$(call eco_logged,eco,$(ECO_STAGE_ENV) ECO_SPARE_MAP=$(abspath $(ECO_SPARE_MAP)) $(PNR_RUN) flow/eco_spares.tcl)

# Every other wire held, the changed nets routed alone in two passes, their
# wiring spliced into the patched DEF, and every held net's wiring compared
# with it. The first pass routes the changed nets on the ECO's layers. The
# second routes the base nets that only gain pins and have wires on Metal5,
# with their wires kept and routing blockages on Metal5 and Via4 but around
# their own shapes there; every net's wiring on the held layers is then
# compared with the base's.
ECO_UPPER_LAYERS := Metal5,Via4
ECO_HELD_LAYERS := Metal5,Via4,TopVia1,TopMetal1,TopVia2,TopMetal2

$(ECO_LAYOUT)/eco_upper_nets.txt: $(ECO_LAYOUT)/patched.def scripts/hold_wires.py
	python3 scripts/hold_wires.py upper --def $< --nets $(ECO_LAYOUT)/eco_gain_nets.txt --layers $(ECO_UPPER_LAYERS) \
	  --out $@

# The nets that no upper pass routes (FILENAME, since an empty first file
# would leave NR equal to FNR in the second)
$(ECO_LAYOUT)/eco_first_nets.txt: $(ECO_LAYOUT)/eco_upper_nets.txt
	awk 'FILENAME == ARGV[1] { upper[$$0] = 1; next } !($$0 in upper)' $< $(ECO_LAYOUT)/eco_nets.txt > $@

$(ECO_LAYOUT)/scratch.def: $(ECO_LAYOUT)/eco_first_nets.txt scripts/hold_wires.py
	python3 scripts/hold_wires.py hold --def $(ECO_LAYOUT)/patched.def --nets $< --lef $(TECH_LEF) --out $@

$(ECO_LAYOUT)/routed.def: $(ECO_LAYOUT)/scratch.def flow/eco_route.tcl flow/clock_ndr.tcl flow/eco_settings.tcl $(FLOW_COMMON)
	$(call eco_logged,route,env FLOW_REPORTS=$(abspath $(ECO_LAYOUT))/reports/route ECO_SCRATCH_DEF=$(abspath $<) \
	  ECO_NETS=$(abspath $(ECO_LAYOUT))/eco_first_nets.txt ECO_ROUTE_PASS=first \
	  ECO_ROUTED_DEF=$(abspath $@) $(PNR_RUN) flow/eco_route.tcl)

$(ECO_LAYOUT)/spliced_first.def: $(ECO_LAYOUT)/routed.def
	python3 scripts/hold_wires.py splice --def $(ECO_LAYOUT)/patched.def --routed $< \
	  --nets $(ECO_LAYOUT)/eco_first_nets.txt --out $@

# With no base net that gains a load on Metal5 there is no upper pass: the
# first pass's DEF stands for its result, and no net is spliced from it
$(ECO_LAYOUT)/scratch_upper.def: $(ECO_LAYOUT)/spliced_first.def
	if [ -s $(ECO_LAYOUT)/eco_upper_nets.txt ]; then \
	  python3 scripts/hold_wires.py hold --def $< --nets $(ECO_LAYOUT)/eco_upper_nets.txt \
	    --keep $(ECO_LAYOUT)/eco_upper_nets.txt --block $(ECO_UPPER_LAYERS) --lef $(TECH_LEF) --out $@; \
	else echo "eco: no net gains a load on $(ECO_UPPER_LAYERS), no upper pass"; cp $< $@; fi

$(ECO_LAYOUT)/routed_upper.def: $(ECO_LAYOUT)/scratch_upper.def flow/eco_route.tcl flow/clock_ndr.tcl flow/eco_settings.tcl $(FLOW_COMMON)
	@if [ -s $(ECO_LAYOUT)/eco_upper_nets.txt ]; then \
	  mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports/route_upper; \
	  echo "eco route_upper: running, log in $(ECO_LAYOUT)/logs/route_upper.log"; \
	  /usr/bin/time -f "eco route_upper %e s wall, %M kB peak" -o $(ECO_LAYOUT)/logs/route_upper.time \
	    env FLOW_REPORTS=$(abspath $(ECO_LAYOUT))/reports/route_upper ECO_SCRATCH_DEF=$(abspath $<) \
	    ECO_NETS=$(abspath $(ECO_LAYOUT))/eco_upper_nets.txt ECO_ROUTE_PASS=upper ECO_ROUTED_DEF=$(abspath $@) \
	    $(PNR_RUN) flow/eco_route.tcl > $(ECO_LAYOUT)/logs/route_upper.log 2>&1 \
	    || { tail -40 $(ECO_LAYOUT)/logs/route_upper.log; exit 1; }; \
	  cat $(ECO_LAYOUT)/logs/route_upper.time; \
	else rm -f $(ECO_LAYOUT)/logs/route_upper.log $(ECO_LAYOUT)/logs/route_upper.time \
	  $(ECO_LAYOUT)/reports/eco/route_summary_upper.rpt; cp $< $@; fi

$(ECO_LAYOUT)/spliced.def: $(ECO_LAYOUT)/routed_upper.def
	python3 scripts/hold_wires.py splice --def $(ECO_LAYOUT)/spliced_first.def --routed $< \
	  --nets $(ECO_LAYOUT)/eco_upper_nets.txt --out $@.new
	python3 scripts/hold_wires.py compare --def $(ECO_LAYOUT)/patched.def --def $@.new --nets $(ECO_LAYOUT)/eco_nets.txt
	python3 scripts/hold_wires.py compare --def $(ECO_BASE)/final.def --def $@.new --layers $(ECO_HELD_LAYERS)
	mv $@.new $@

# Timing on extracted wires, the layout's checks, netlist and GDS
$(ECO_LAYOUT)/finish.odb: $(ECO_LAYOUT)/spliced.def flow/eco_final.tcl flow/layout_checks.tcl flow/merge_gds.py \
  flow/def_wire_order.py \
  $(LATE_INPUTS) $(FLOW_COMMON)
	$(call eco_logged,finish,env FLOW_BUILD=$(abspath $(ECO_LAYOUT)) FLOW_REPORTS=$(abspath $(ECO_LAYOUT))/reports/finish \
	  ECO_FINAL_DEF=$(abspath $<) $(PNR_RUN) flow/eco_final.tcl)

# A fresh assignment of spares to the modules' cells, written into the
# committed map: run after the modules or the base's spares change
eco-spare-assign: eco-tree
	@$(MAKE) --no-print-directory eco-spare-map-parts
	$(call eco_logged,spare_assign,$(ECO_STAGE_ENV) ECO_SPARE_ASSIGN=$(abspath $(ECO_SPARE_MAP)) $(PNR_RUN) flow/eco_spares.tcl)

eco-synth: eco-tree
	@$(MAKE) --no-print-directory eco-synth-parts

eco-synth-parts: $(ECO_SYNTH)/synth.v $$(ECO_SPARE_NETLISTS)
	@test -n "$(ECO_MODULES)" || { echo "eco: the patches add no RTL module"; exit 1; }

eco-layout: eco-synth
	@$(MAKE) --no-print-directory $(ECO_LAYOUT)/finish.odb

# The layout's own gates, as for the base, the ECO's limits against the
# base's finished layout and every other net's wiring against the base's;
# then the ECO check seen to fail on copies of the ECO's DEF in which a
# spare moved, a cell was added and a fill cell moved
ECO_CHECK = python3 scripts/check_eco.py --base-def $(ECO_BASE)/final.def --base-netlist $(ECO_BASE)/final.v \
  --eco-netlist $(ECO_LAYOUT)/final.v --spare-map $(ECO_SPARE_MAP)
ECO_FAULTS := cell_moved cell_added fill_moved
ECO_FAULTS_DIR := $(ECO_DIR)/faults

eco-check: eco-layout
	python3 scripts/check_layout.py --reports $(ECO_LAYOUT)/reports
	$(ECO_CHECK) --eco-def $(ECO_LAYOUT)/final.def
	python3 scripts/hold_wires.py compare --def $(ECO_BASE)/final.def --def $(ECO_LAYOUT)/final.def \
	  --nets $(ECO_LAYOUT)/eco_nets.txt
	python3 scripts/hold_wires.py compare --def $(ECO_BASE)/final.def --def $(ECO_LAYOUT)/final.def \
	  --layers $(ECO_HELD_LAYERS)
	@mkdir -p $(ECO_FAULTS_DIR)
	@awk -f tests/faults/eco/metal5_moved.awk $(ECO_LAYOUT)/final.def > $(ECO_FAULTS_DIR)/metal5_moved.def
	@if cmp -s $(ECO_LAYOUT)/final.def $(ECO_FAULTS_DIR)/metal5_moved.def; then \
	  echo "FAIL eco fault metal5_moved: the fault changes nothing"; exit 1; fi
	@if python3 scripts/hold_wires.py compare --def $(ECO_BASE)/final.def --def $(ECO_FAULTS_DIR)/metal5_moved.def \
	  --layers $(ECO_HELD_LAYERS) > $(ECO_FAULTS_DIR)/metal5_moved.out 2>&1 \
	  || ! grep -q '^hold_wires: wiring of .* differs$$' $(ECO_FAULTS_DIR)/metal5_moved.out; then \
	  echo "FAIL eco fault metal5_moved: the held layers' compare did not fail on a wiring"; \
	  cat $(ECO_FAULTS_DIR)/metal5_moved.out; exit 1; \
	else echo "eco fault metal5_moved: seen to fail: $$(tail -1 $(ECO_FAULTS_DIR)/metal5_moved.out)"; fi
	@mkdir -p $(ECO_FAULTS_DIR)
	@status=0; for fault in $(ECO_FAULTS); do \
	  awk -f tests/faults/eco/$$fault.awk $(ECO_LAYOUT)/final.def > $(ECO_FAULTS_DIR)/$$fault.def; \
	  if cmp -s $(ECO_LAYOUT)/final.def $(ECO_FAULTS_DIR)/$$fault.def; then \
	    echo "FAIL eco fault $$fault: the fault changes nothing"; status=1; continue; fi; \
	  $(ECO_CHECK) --eco-def $(ECO_FAULTS_DIR)/$$fault.def --only changed --pending /dev/null \
	    > $(ECO_FAULTS_DIR)/$$fault.out 2>&1; code=$$?; \
	  line=$$(grep "^FAIL changed" $(ECO_FAULTS_DIR)/$$fault.out); \
	  if [ $$code -eq 1 ] && [ -n "$$line" ]; then echo "eco fault $$fault: seen to fail: $$line"; \
	  else echo "FAIL eco fault $$fault: the check did not fail (exit $$code)"; cat $(ECO_FAULTS_DIR)/$$fault.out; status=1; fi; \
	done; exit $$status

# The masks that the ECO changes: the two revisions' GDS compared layer by
# layer; only the layers named here (layer/datatype of the kit's map: Via1,
# Metal2, Via2, Metal3, Via3, Metal4) may differ
ECO_MASKS_MAY_DIFFER := 19/0 10/0 29/0 30/0 49/0 50/0
ECO_MASKS := $(ECO_DIR)/masks.txt
eco-masks: eco-layout
	python3 scripts/compare_gds_layers.py --base $(ECO_BASE)/final.gds --eco $(ECO_LAYOUT)/final.gds --top $(TOP) \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map --may-differ $(ECO_MASKS_MAY_DIFFER) > $(ECO_MASKS).new \
	  || { cat $(ECO_MASKS).new; exit 1; }
	mv $(ECO_MASKS).new $(ECO_MASKS)
	grep -v " same " $(ECO_MASKS)

# The ECO's routed netlist against the ECO RTL, by the project's equivalence
# check run in the copy, through the ECO RTL's own synthesized netlist; -o
# keeps the copy's make from building the layout
eco-equiv: eco-layout
	@$(MAKE) --no-print-directory -C $(ECO_TREE) ECO_COPY=1 equiv BUILD_DIR=$(abspath $(ECO_LAYOUT)) LAST_STAGE=finish \
	  EQUIV_DIR=$(abspath $(ECO_DIR))/equiv EQUIV_MIDDLE=$(abspath $(ECO_SYNTH))/synth.v \
	  EQUIV_STAGES=$(abspath $(ECO_SYNTH))/synth_stages -o $(abspath $(ECO_LAYOUT))/finish.odb

# Sign-off's frozen and equiv checks, from the copy, on these builds
eco-frozen: eco-layout
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) --only frozen,equiv -j $(SIGNOFF_CORES) \
	  -D eco=$(abspath $(ECO_DIR)) -D base=$(abspath $(ECO_BASE)) --out $(abspath $(ECO_DIR))/signoff-frozen

# Where the clock nets' capacitance went: the clock nets whose total
# capacitance in the ECO revision's sign-off extraction differs from the
# base's by over 1 fF, with the neighbours that their coupling gained or lost,
# at the slow corner. A report, not a check: it reads the parasitics that the
# two revisions' whole sign-off runs left (make signoff-run eco-signoff-run).
ECO_COUPLING_CORNER := slow_1p08V_125C
ECO_COUPLING := $(ECO_LAYOUT)/reports/eco/clock_coupling_$(ECO_COUPLING_CORNER).rpt
eco-clock-coupling:
	@mkdir -p $(dir $(ECO_COUPLING))
	python3 scripts/spef_coupling.py --reference build/signoff/$(DESIGN)/parasitics/$(ECO_COUPLING_CORNER).spef \
	  --spef $(ECO_TREE)/build/signoff/$(basename $(notdir $(ECO_CONFIG)))/parasitics/$(ECO_COUPLING_CORNER).spef \
	  --changed-over-ff 1 --match '^(clk|clock)' > $(ECO_COUPLING).new || { cat $(ECO_COUPLING).new; exit 1; }
	mv $(ECO_COUPLING).new $(ECO_COUPLING)
	@echo "eco-clock-coupling: $$(grep -c '^[a-z].*: total' $(ECO_COUPLING)) clock nets changed by over 1 fF, in $(ECO_COUPLING)"

.PHONY: eco-clock-coupling eco-synth eco-synth-parts eco-layout eco-check eco-masks eco-equiv eco-frozen eco-spare-map eco-spare-map-parts eco-spare-assign

endif
