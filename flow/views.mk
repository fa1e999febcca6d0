# Hand-off views of a routed build and their checks

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK = $(BUILD_DIR)/reports/views
VIEWS_DB = $(BUILD_DIR)/finish.odb
VIEWS_GDS = $(BUILD_DIR)/final.gds
VIEWS_DEF = $(BUILD_DIR)/final.def
VIEWS_SDC_DIR := constraints
VIEWS_STAMP = $(VIEWS_WORK)/views.stamp

# Timing corners and the extraction corner of each
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C = $(SLOW_LIBS)
VIEWS_LIBS_typ_1p20V_25C = $(TYP_LIBS)
VIEWS_LIBS_fast_1p32V_m40C = $(FAST_LIBS)
VIEWS_RC_slow_1p08V_125C := max
VIEWS_RC_typ_1p20V_25C := nom
VIEWS_RC_fast_1p32V_m40C := min
VIEWS_RC_CORNERS := max nom min

# Extraction as sign-off's: the flow's rules, the via resistance of the kit's
# high-resistance extraction (ohms a cut), and capacitance 1.12 and 0.88 times
# nominal at the max and min corners with nominal resistance
VIEWS_RC_RULES := $(dir $(RC_SETTINGS))IHP_rcx_patterns.rules
VIEWS_CUT_RESISTANCE := Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
VIEWS_RC_SCALE_nom := 1.0
VIEWS_RC_SCALE_max := 1.12
VIEWS_RC_SCALE_min := 0.88

# The func models keep the names of release 1.0, those of the test modes name the mode
VIEWS_MODES := func shift capture
views_model = $(VIEWS_DIR)/$(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib

VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_INPUTS = $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_DEF) flow/views.tcl flow/views.mk tools/tools.mk \
  $(wildcard $(VIEWS_SDC_DIR)/*.sdc) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(VIEWS_RC_RULES) \
  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

VIEWS_LIBERTY = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_model,$(mode),$(corner))))
VIEWS_SPEF = $(foreach rc,$(VIEWS_RC_CORNERS),$(VIEWS_DIR)/$(TOP)_$(rc).spef)
VIEWS_LAYOUT = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(foreach sdc,$(VIEWS_SDCS),$(VIEWS_DIR)/$(notdir $(sdc)))
VIEWS_ALL = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_SPEF)

VIEWS_RUN = env FLOW_TOP=$(TOP) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_WORK=$(abspath $(VIEWS_WORK))

.PHONY: views views-check views-faults views-rc-check views-rc-faults eco-views-rc-check

# A session with its log and wall time, logs in logs/views: $(1) name, $(2) command
define views_logged
@mkdir -p $(BUILD_DIR)/logs/views
@echo "views $(1): running, log in $(BUILD_DIR)/logs/views/$(1).log"
@/usr/bin/time -f "views $(1) %e s wall, %M kB peak" -o $(BUILD_DIR)/logs/views/$(1).time \
  $(2) > $(BUILD_DIR)/logs/views/$(1).log 2>&1 || { tail -40 $(BUILD_DIR)/logs/views/$(1).log; exit 1; }
@cat $(BUILD_DIR)/logs/views/$(1).time
endef

views: $(VIEWS_ALL)

# Every view hangs on one stamp with the hash of the database, the GDS, the
# scripts and the constraints. The views take the routed database as it
# stands and never run the layout stages, so that any revision's folder can
# be given (make views BUILD_DIR=build/eco/layout); a missing one fails here.
$(VIEWS_STAMP): FORCE
	@for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_DEF); do \
	  test -f $$file || { echo "views: no $$file; the layout of $(BUILD_DIR) is not finished"; exit 1; }; \
	done
	$(call stamp,$(VIEWS_INPUTS),$(TOP) $(VIEWS_CORNERS) $(VIEWS_CUT_RESISTANCE) $(TOOL_VERSIONS) $(shell $(VIEW_EXE) -version 2>&1 | tail -1))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_STAMP)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

# Parasitics of the three extraction corners, one extraction in one session
$(VIEWS_SPEF) &: $(VIEWS_STAMP)
	$(call views_logged,spef,$(VIEWS_RUN) VIEWS_STEP=spef VIEWS_DEF=$(abspath $(VIEWS_DEF)) \
	  VIEWS_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" VIEWS_RC_RULES=$(VIEWS_RC_RULES) \
	  VIEWS_CUT_RESISTANCE="$(VIEWS_CUT_RESISTANCE)" \
	  VIEWS_RC_SCALES="$(foreach rc,$(VIEWS_RC_CORNERS),$(rc) $(VIEWS_RC_SCALE_$(rc)) 1.0 $(abspath $(VIEWS_DIR)/$(TOP)_$(rc).spef))" \
	  $(EXTRACT_RUN) flow/views.tcl)

# The timing models' constraints: each mode without the driving cells, which
# the model would otherwise count into every arc of the clock pins
VIEWS_MODEL_SDC = $(VIEWS_WORK)/model_sdc
$(VIEWS_MODEL_SDC)/$(DESIGN)_func.sdc: $(VIEWS_STAMP)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for sdc in $(wildcard $(VIEWS_SDC_DIR)/*.sdc); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(@D)/$$(basename $$sdc); \
	done
	@if grep -n 'set_driving_cell' $(@D)/*.sdc; then echo "views: a driving cell is left in $(@D)"; exit 1; fi
	@echo "views: model constraints in $(@D), $$(cat $(VIEWS_SDC_DIR)/*.sdc | grep -c '^[[:space:]]*set_driving_cell') driving cell line(s) taken out"

# Abstract, netlist and the constraints of each mode, timed at the slow corner
$(VIEWS_LAYOUT) &: $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP)_max.spef
	$(call views_logged,layout,$(VIEWS_RUN) VIEWS_STEP=layout VIEWS_LIBS="$(SLOW_LIBS)" \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_max.spef) \
	  VIEWS_MODES="$(foreach mode,$(VIEWS_MODES),$(mode) $(abspath $(VIEWS_SDC_DIR)/$(DESIGN)_$(mode).sdc))" \
	  $(PNR_RUN) flow/views.tcl)

# Checks of the views: the abstract against the routed layout, and the port
# timing of a small top around the abstract and the model of each mode and
# corner against the block's own, on the same parasitics
VIEWS_CHECK = $(BUILD_DIR)/reports/views_check
VIEWS_FAULTS = $(BUILD_DIR)/reports/views_faults
ABSTRACT_CHECK = python3 scripts/check_abstract.py --def $(VIEWS_DEF) --top $(TOP) \
  --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS))
PORT_COMPARE = python3 scripts/compare_port_timing.py

# Boundary of the port timing: the smallest, a middle and the largest input
# slew (ns) and output load (pF) that the models' tables and the design rules
# allow. The tables run from 0 to 2.49 ns and from each output's own
# capacitance (at most 0.036 pF) to 0.3 pF, the design rules' limits being a
# transition of 2.5 ns and 0.3 pF on an output. Every clock slew meets every
# data slew and every load, the k-th data slew with the k-th load. The
# constraints' own point (no slew, 20 fF) follows, for the integration notes.
VIEWS_SLEWS := 0 1.0 2.49
VIEWS_LOADS := 0 0.1 0.26

# Points off that grid: the two clock pins driven apart (A/B gives clk_core
# A and clk_mem B), both ways round and at both ends of the tables, and
# points between the grid's slews and loads, where the models interpolate
VIEWS_CLOCK_ORDER := clk_core clk_mem
VIEWS_GRID_APART := 0/2.49 1.0 0.1 2.49/0 1.0 0.1 0/1.0 2.49 0.26 1.0/0 0 0
VIEWS_GRID_BETWEEN := 0.5 0.5 0.05 1.75 1.75 0.18 0.25/1.75 0.25 0.18
VIEWS_GRID := $(foreach clock,$(VIEWS_SLEWS),$(foreach pair,$(join $(VIEWS_SLEWS),$(addprefix :,$(VIEWS_LOADS))),\
  $(clock) $(subst :, ,$(pair)))) 0 0 0.02 $(VIEWS_GRID_APART) $(VIEWS_GRID_BETWEEN)

# Run a check and keep its output as the target only when it passes: $(1) command
define views_checked
@mkdir -p $(@D)
@$(1) > $@.out; status=$$?; cat $@.out; if [ $$status -eq 0 ]; then mv $@.out $@; else exit $$status; fi
endef

$(VIEWS_CHECK)/abstract.rpt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DEF) scripts/check_abstract.py
	$(call views_checked,$(ABSTRACT_CHECK) --abstract $<)

# The block's port timing on its own parasitics: $(1) figures, $(2) libraries,
# $(3) SPEF, $(4) constraints, $(5) folder of the side files, $(6) their tag, $(7) log name
define views_block_timing
$(call views_logged,$(7),env PORT_SIDE=block PORT_DB=$(abspath $(VIEWS_DB)) \
  PORT_LIBS="$(2)" PORT_SPEF=$(abspath $(3)) PORT_SDC=$(abspath $(4)) PORT_FIGURES=$(abspath $(1)) \
  PORT_GRID="$(VIEWS_GRID)" PORT_CLOCK_ORDER="$(VIEWS_CLOCK_ORDER)" PORT_BOUNDARY=$(abspath $(5))/boundary_$(6).sdc \
  PORT_BUDGETS=$(abspath $(5))/budgets_$(6).txt PORT_CLOCKS=$(abspath $(5))/clocks_$(6).txt \
  $(PNR_RUN) scripts/port_timing.tcl)
endef

# The top's port timing through a timing model: $(1) Liberty, $(2) figures, $(3) mode_corner, $(4) log name
define views_top_timing
$(call views_logged,$(4),env PORT_SIDE=top PORT_TECH_LEF=$(TECH_LEF) PORT_LEF=$(abspath $(VIEWS_DIR)/$(TOP).lef) \
  PORT_LIBERTY=$(abspath $(1)) PORT_CELL=$(TOP) PORT_FIGURES=$(abspath $(2)) PORT_GRID="$(VIEWS_GRID)" \
  PORT_CLOCK_ORDER="$(VIEWS_CLOCK_ORDER)" \
  PORT_BOUNDARY=$(abspath $(VIEWS_CHECK))/boundary_$(3).sdc $(PNR_RUN) scripts/port_timing.tcl)
endef

# Model, block figures, top figures and comparison of one mode at one corner: $(1) mode, $(2) corner
define views_mode_corner
$(call views_model,$(1),$(2)): $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(2)).spef $(VIEWS_MODEL_SDC)/$(DESIGN)_func.sdc
	$$(call views_logged,model_$(1)_$(2),$(VIEWS_RUN) VIEWS_STEP=model \
	  VIEWS_LIBRARY=$$(basename $$(notdir $$@)) VIEWS_LIBS="$(VIEWS_LIBS_$(2))" \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(2)).spef) \
	  VIEWS_MODEL_SDC=$(abspath $(VIEWS_MODEL_SDC)/$(DESIGN)_$(1).sdc) VIEWS_LIBERTY=$$(abspath $$@) \
	  $(PNR_RUN) flow/views.tcl)

$(VIEWS_CHECK)/block_$(1)_$(2).txt: $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(2)).spef \
  $(VIEWS_MODEL_SDC)/$(DESIGN)_func.sdc scripts/port_timing.tcl scripts/timing_session.tcl
	@mkdir -p $$(@D)
	$$(call views_block_timing,$$@,$(VIEWS_LIBS_$(2)),$(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(2)).spef,$(VIEWS_MODEL_SDC)/$(DESIGN)_$(1).sdc,$(VIEWS_CHECK),$(1)_$(2),check_block_$(1)_$(2))

$(VIEWS_CHECK)/top_$(1)_$(2).txt: $(VIEWS_CHECK)/block_$(1)_$(2).txt $(call views_model,$(1),$(2)) \
  $(VIEWS_DIR)/$(TOP).lef scripts/port_timing.tcl scripts/timing_session.tcl
	$$(call views_top_timing,$(call views_model,$(1),$(2)),$$@,$(1)_$(2),check_top_$(1)_$(2))

$(VIEWS_CHECK)/port_timing_$(1)_$(2).rpt: $(VIEWS_CHECK)/block_$(1)_$(2).txt $(VIEWS_CHECK)/top_$(1)_$(2).txt \
  scripts/compare_port_timing.py
	$$(call views_checked,$(PORT_COMPARE) --mode $(1) --corner $(2) \
	  --block $(VIEWS_CHECK)/block_$(1)_$(2).txt --model $(VIEWS_CHECK)/top_$(1)_$(2).txt)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_mode_corner,$(mode),$(corner)))))

.PRECIOUS: $(VIEWS_CHECK)/block_%.txt $(VIEWS_CHECK)/top_%.txt $(VIEWS_FAULTS)/%.txt

VIEWS_PORT_REPORTS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_CHECK)/port_timing_$(mode)_$(corner).rpt))

views-check: views $(VIEWS_CHECK)/abstract.rpt $(VIEWS_PORT_REPORTS) views-faults

# Each check seen to fail: broken copies of the abstract and of the slow
# models, made by the scripts in tests/faults/views, against the real layout
# and the block's own figures. A model fault is name:check:mode.
VIEWS_FAULT_CORNER := slow_1p08V_125C
ABSTRACT_FAULTS := pin_moved:pins pin_direction:pins obstruction_missing:obstructions topmetal2_blocked:obstructions
MODEL_FAULTS := score_valid_late:figures:func setup_missing:figures:func score_valid_far_load:figures:func \
  pix_valid_slow_slew:figures:func scan_out_late:figures:shift score_ready_hold_missing:figures:capture

views-faults: $(VIEWS_DIR)/$(TOP).lef \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK)/block_$(mode)_$(VIEWS_FAULT_CORNER).txt \
  $(call views_model,$(mode),$(VIEWS_FAULT_CORNER)))
	@rm -rf $(VIEWS_FAULTS)
	@mkdir -p $(VIEWS_FAULTS)
	@status=0; \
	for entry in $(ABSTRACT_FAULTS); do \
	  name=$${entry%%:*}; check=$${entry#*:}; \
	  sed -f tests/faults/views/abstract_$$name.sed $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_FAULTS)/$$name.lef; \
	  if cmp -s $(VIEWS_DIR)/$(TOP).lef $(VIEWS_FAULTS)/$$name.lef; then \
	    echo "FAIL abstract_$$name: the fault changes nothing in the abstract"; status=1; continue; fi; \
	  $(ABSTRACT_CHECK) --abstract $(VIEWS_FAULTS)/$$name.lef --pending /dev/null > $(VIEWS_FAULTS)/$$name.out; code=$$?; \
	  line=$$(grep "^FAIL $$check " $(VIEWS_FAULTS)/$$name.out); \
	  if [ $$code -eq 1 ] && [ -n "$$line" ]; then echo "abstract_$$name: seen to fail: $$line"; \
	  else echo "FAIL abstract_$$name: the check $$check did not fail (exit $$code)"; cat $(VIEWS_FAULTS)/$$name.out; status=1; fi; \
	done; \
	for entry in $(MODEL_FAULTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; mode=$${rest#*:}; \
	  script=$$(ls tests/faults/views/model_$$name.* | head -1); \
	  case $$mode in func) model=$(VIEWS_DIR)/$(TOP)_$(VIEWS_FAULT_CORNER).lib;; \
	    *) model=$(VIEWS_DIR)/$(TOP)_$${mode}_$(VIEWS_FAULT_CORNER).lib;; esac; \
	  mkdir -p $(VIEWS_FAULTS)/$$mode; \
	  case $$script in *.awk) awk -f $$script;; *) sed -f $$script;; esac < $$model > $(VIEWS_FAULTS)/$$mode/$$name.lib; \
	  if cmp -s $$model $(VIEWS_FAULTS)/$$mode/$$name.lib; then \
	    echo "FAIL model_$$name: the fault changes nothing in the model"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory -s $(VIEWS_FAULTS)/$$mode/$$name.txt || { status=1; continue; }; \
	  $(PORT_COMPARE) --mode $$mode --corner $(VIEWS_FAULT_CORNER) \
	    --block $(VIEWS_CHECK)/block_$${mode}_$(VIEWS_FAULT_CORNER).txt \
	    --model $(VIEWS_FAULTS)/$$mode/$$name.txt --pending /dev/null > $(VIEWS_FAULTS)/$$mode/$$name.out; code=$$?; \
	  line=$$(grep "^FAIL $$check " $(VIEWS_FAULTS)/$$mode/$$name.out); \
	  if [ $$code -eq 1 ] && [ -n "$$line" ]; then echo "model_$$name ($$mode): seen to fail: $$line"; \
	  else echo "FAIL model_$$name ($$mode): the check $$check did not fail (exit $$code)"; \
	    cat $(VIEWS_FAULTS)/$$mode/$$name.out; status=1; fi; \
	done; \
	exit $$status

define views_fault_mode
$(VIEWS_FAULTS)/$(1)/%.txt: $(VIEWS_FAULTS)/$(1)/%.lib
	$$(call views_top_timing,$$<,$$@,$(1)_$(VIEWS_FAULT_CORNER),fault_$(1)_$$*)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_fault_mode,$(mode))))

# Correlation of the views' parasitics with the extraction of the whole
# sign-off run of the same layout, at each corner: the capacitance and
# resistance of every net, and the block's func port timing on either. The
# run's folder is read as it stands, so in make signoff this check comes after
# the run of its revision.
VIEWS_RC_REFERENCE = $(if $(filter $(ECO_LAYOUT),$(BUILD_DIR)),$(ECO_TREE)/build/signoff/$(basename $(notdir $(ECO_CONFIG)))/parasitics,build/signoff/$(DESIGN)/parasitics)
VIEWS_RC_CHECK = $(BUILD_DIR)/reports/views_rc
VIEWS_RC_FAULTS = $(BUILD_DIR)/reports/views_rc_faults
SPEF_COMPARE = python3 scripts/compare_spef.py --cap-pct 1 --cap-floor-ff 0.1 --cap-mean-pct 0.2 \
  --res-pct 1 --res-floor-ohm 1
RC_TIMING_COMPARE = $(PORT_COMPARE) --name rc_timing --mode func --block-label views --model-label sign-off \
  --tolerance-pct 0.5 --floor-ns 0.002

define views_rc_corner
$(VIEWS_RC_CHECK)/parasitics_$(1).rpt: $(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(1)).spef scripts/compare_spef.py FORCE
	$$(call views_checked,$(SPEF_COMPARE) --corner $(1) --spef $(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(1)).spef \
	  --reference $(VIEWS_RC_REFERENCE)/$(1).spef)

$(VIEWS_RC_CHECK)/block_$(1).txt: $(VIEWS_STAMP) $(VIEWS_MODEL_SDC)/$(DESIGN)_func.sdc scripts/port_timing.tcl scripts/timing_session.tcl FORCE
	@mkdir -p $$(@D)
	@test -f $(VIEWS_RC_REFERENCE)/$(1).spef || { echo "views: no sign-off parasitics $(VIEWS_RC_REFERENCE)/$(1).spef"; exit 1; }
	$$(call views_block_timing,$$@,$(VIEWS_LIBS_$(1)),$(VIEWS_RC_REFERENCE)/$(1).spef,$(VIEWS_MODEL_SDC)/$(DESIGN)_func.sdc,$(VIEWS_RC_CHECK),$(1),rc_block_$(1))

$(VIEWS_RC_CHECK)/port_timing_$(1).rpt: $(VIEWS_CHECK)/block_func_$(1).txt $(VIEWS_RC_CHECK)/block_$(1).txt \
  scripts/compare_port_timing.py
	$$(call views_checked,$(RC_TIMING_COMPARE) --corner $(1) \
	  --block $(VIEWS_CHECK)/block_func_$(1).txt --model $(VIEWS_RC_CHECK)/block_$(1).txt)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_rc_corner,$(corner))))

views-rc-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RC_CHECK)/parasitics_$(corner).rpt \
  $(VIEWS_RC_CHECK)/port_timing_$(corner).rpt) views-rc-faults

# The correlation seen to fail on broken copies of the views' max parasitics:
# name:check:part, where part spef compares the parasitics and timing the
# block's port timing on them
RC_FAULT_CORNER := slow_1p08V_125C
RC_FAULTS := cap_unscaled:capacitance:spef net_heavier:capacitance:spef net_missing:nets:spef \
  resistance_raised:figures:timing

views-rc-faults: $(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(RC_FAULT_CORNER)).spef $(VIEWS_RC_CHECK)/block_$(RC_FAULT_CORNER).txt
	@rm -rf $(VIEWS_RC_FAULTS)
	@mkdir -p $(VIEWS_RC_FAULTS)
	@status=0; \
	spef=$(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(RC_FAULT_CORNER)).spef; \
	for entry in $(RC_FAULTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; part=$${rest#*:}; \
	  script=$$(ls tests/faults/views/spef_$$name.* | head -1); \
	  case $$script in *.awk) awk -f $$script;; *) sed -f $$script;; esac < $$spef > $(VIEWS_RC_FAULTS)/$$name.spef; \
	  if cmp -s $$spef $(VIEWS_RC_FAULTS)/$$name.spef; then \
	    echo "FAIL spef_$$name: the fault changes nothing in the parasitics"; status=1; continue; fi; \
	  if [ $$part = spef ]; then \
	    $(SPEF_COMPARE) --corner $(RC_FAULT_CORNER) --spef $(VIEWS_RC_FAULTS)/$$name.spef \
	      --reference $(VIEWS_RC_REFERENCE)/$(RC_FAULT_CORNER).spef --pending /dev/null > $(VIEWS_RC_FAULTS)/$$name.out; code=$$?; \
	  else \
	    $(MAKE) --no-print-directory -s $(VIEWS_RC_FAULTS)/$$name.txt || { status=1; continue; }; \
	    $(RC_TIMING_COMPARE) --corner $(RC_FAULT_CORNER) --block $(VIEWS_RC_FAULTS)/$$name.txt \
	      --model $(VIEWS_RC_CHECK)/block_$(RC_FAULT_CORNER).txt --pending /dev/null > $(VIEWS_RC_FAULTS)/$$name.out; code=$$?; \
	  fi; \
	  line=$$(grep "^FAIL $$check " $(VIEWS_RC_FAULTS)/$$name.out); \
	  if [ $$code -eq 1 ] && [ -n "$$line" ]; then echo "spef_$$name: seen to fail: $$line"; \
	  else echo "FAIL spef_$$name: the check $$check did not fail (exit $$code)"; cat $(VIEWS_RC_FAULTS)/$$name.out; status=1; fi; \
	done; \
	exit $$status

$(VIEWS_RC_FAULTS)/%.txt: $(VIEWS_RC_FAULTS)/%.spef
	$(call views_block_timing,$@,$(VIEWS_LIBS_$(RC_FAULT_CORNER)),$<,$(VIEWS_MODEL_SDC)/$(DESIGN)_func.sdc,$(VIEWS_RC_FAULTS),$*,rc_fault_$*)

# The ECO revision's correlation, against its own sign-off run
eco-views-rc-check: eco-layout
	$(MAKE) --no-print-directory views-rc-check BUILD_DIR=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/finish.odb
