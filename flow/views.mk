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
VIEWS_RC_RULES := $(dir $(RC_SETTINGS))IHP_rcx_patterns.rules
VIEWS_KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

VIEWS_MODES := func shift capture
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_INPUTS = $(VIEWS_DB) $(VIEWS_GDS) flow/views.tcl flow/views.mk tools/tools.mk \
  $(wildcard $(VIEWS_SDC_DIR)/*.sdc) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) \
  $(VIEWS_RC_RULES) $(foreach rc,$(VIEWS_RC_CORNERS),$(VIEWS_KIT_RULES)/ihp-sg13g2.$(rc).magic.rules)

VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEF = $(foreach rc,$(VIEWS_RC_CORNERS),$(VIEWS_DIR)/$(TOP)_$(rc).spef)
VIEWS_LAYOUT = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(foreach sdc,$(VIEWS_SDCS),$(VIEWS_DIR)/$(notdir $(sdc)))
VIEWS_ALL = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_SPEF)

VIEWS_RUN = env FLOW_TOP=$(TOP) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_WORK=$(abspath $(VIEWS_WORK))

.PHONY: views views-check views-faults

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
	@for file in $(VIEWS_DB) $(VIEWS_GDS); do \
	  test -f $$file || { echo "views: no $$file; the layout of $(BUILD_DIR) is not finished"; exit 1; }; \
	done
	$(call stamp,$(VIEWS_INPUTS),$(TOP) $(VIEWS_CORNERS) $(TOOL_VERSIONS))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_STAMP)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

# Parasitics, one session for each extraction corner
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_STAMP)
	$(call views_logged,spef_$*,$(VIEWS_RUN) VIEWS_STEP=spef VIEWS_RC=$* \
	  VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_KIT_RULES=$(VIEWS_KIT_RULES) VIEWS_SPEF=$(abspath $@) \
	  $(PNR_RUN) flow/views.tcl)

# The timing model's constraints: the func mode without the driving cells,
# which the model would otherwise count into every arc of the clock pins
$(VIEWS_WORK)/model_sdc/$(DESIGN)_func.sdc: $(VIEWS_STAMP)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for sdc in $(wildcard $(VIEWS_SDC_DIR)/*.sdc); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(@D)/$$(basename $$sdc); \
	done
	@if grep -n 'set_driving_cell' $(@D)/*.sdc; then echo "views: a driving cell is left in $(@D)"; exit 1; fi
	@echo "views: model constraints in $(@D), $$(cat $(VIEWS_SDC_DIR)/*.sdc | grep -c '^[[:space:]]*set_driving_cell') driving cell line(s) taken out"

# Timing models, one session for each corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_STAMP) $$(VIEWS_DIR)/$(TOP)_$$(VIEWS_RC_$$*).spef $(VIEWS_WORK)/model_sdc/$(DESIGN)_func.sdc
	$(call views_logged,model_$*,$(VIEWS_RUN) VIEWS_STEP=model VIEWS_CORNER=$* \
	  VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$*).spef) \
	  VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK)/model_sdc/$(DESIGN)_func.sdc) VIEWS_LIBERTY=$(abspath $@) \
	  $(PNR_RUN) flow/views.tcl)

# Abstract, netlist and the constraints of each mode, timed at the slow corner
$(VIEWS_LAYOUT) &: $(VIEWS_STAMP) $(VIEWS_DIR)/$(TOP)_max.spef
	$(call views_logged,layout,$(VIEWS_RUN) VIEWS_STEP=layout VIEWS_LIBS="$(SLOW_LIBS)" \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_max.spef) \
	  VIEWS_MODES="$(foreach mode,$(VIEWS_MODES),$(mode) $(abspath $(VIEWS_SDC_DIR)/$(DESIGN)_$(mode).sdc))" \
	  $(PNR_RUN) flow/views.tcl)

# Checks of the views: the abstract against the routed layout, and the port
# timing of a small top around the abstract and the model of each corner
# against the block's own, on the same parasitics
VIEWS_CHECK = $(BUILD_DIR)/reports/views_check
VIEWS_FAULTS = $(BUILD_DIR)/reports/views_faults
ABSTRACT_CHECK = python3 scripts/check_abstract.py --def $(VIEWS_DEF) --top $(TOP) \
  --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS))
PORT_COMPARE = python3 scripts/compare_port_timing.py

# Run a check and keep its output as the target only when it passes: $(1) command
define views_checked
@mkdir -p $(@D)
@$(1) > $@.out; status=$$?; cat $@.out; if [ $$status -eq 0 ]; then mv $@.out $@; else exit $$status; fi
endef

$(VIEWS_CHECK)/abstract.rpt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DEF) scripts/check_abstract.py
	$(call views_checked,$(ABSTRACT_CHECK) --abstract $<)

# The block's own port timing, and the constraints that the top takes over
$(VIEWS_CHECK)/block_%.txt: $(VIEWS_STAMP) $$(VIEWS_DIR)/$(TOP)_$$(VIEWS_RC_$$*).spef \
  $(VIEWS_WORK)/model_sdc/$(DESIGN)_func.sdc scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(call views_logged,check_block_$*,env PORT_SIDE=block PORT_DB=$(abspath $(VIEWS_DB)) \
	  PORT_LIBS="$(VIEWS_LIBS_$*)" PORT_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$*).spef) \
	  PORT_SDC=$(abspath $(VIEWS_WORK)/model_sdc/$(DESIGN)_func.sdc) PORT_FIGURES=$(abspath $@) \
	  PORT_BOUNDARY=$(abspath $(VIEWS_CHECK))/boundary_$*.sdc PORT_BUDGETS=$(abspath $(VIEWS_CHECK))/budgets_$*.txt \
	  PORT_CLOCKS=$(abspath $(VIEWS_CHECK))/clocks_$*.txt $(PNR_RUN) scripts/port_timing.tcl)

# The top's port timing through a timing model: $(1) Liberty, $(2) figures, $(3) corner, $(4) log name
define views_top_timing
$(call views_logged,$(4),env PORT_SIDE=top PORT_TECH_LEF=$(TECH_LEF) PORT_LEF=$(abspath $(VIEWS_DIR)/$(TOP).lef) \
  PORT_LIBERTY=$(abspath $(1)) PORT_CELL=$(TOP) PORT_FIGURES=$(abspath $(2)) \
  PORT_BOUNDARY=$(abspath $(VIEWS_CHECK))/boundary_$(3).sdc $(PNR_RUN) scripts/port_timing.tcl)
endef

$(VIEWS_CHECK)/top_%.txt: $(VIEWS_CHECK)/block_%.txt $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).lef scripts/port_timing.tcl
	$(call views_top_timing,$(VIEWS_DIR)/$(TOP)_$*.lib,$@,$*,check_top_$*)

$(VIEWS_CHECK)/port_timing_%.rpt: $(VIEWS_CHECK)/block_%.txt $(VIEWS_CHECK)/top_%.txt scripts/compare_port_timing.py
	$(call views_checked,$(PORT_COMPARE) --corner $* --block $< --model $(VIEWS_CHECK)/top_$*.txt)

.PRECIOUS: $(VIEWS_CHECK)/block_%.txt $(VIEWS_CHECK)/top_%.txt $(VIEWS_FAULTS)/%.txt

views-check: views $(VIEWS_CHECK)/abstract.rpt $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/port_timing_$(corner).rpt) views-faults

# Each check seen to fail: broken copies of the abstract and of the slow
# model, made by the scripts in tests/faults/views, against the real layout
# and the block's own figures
VIEWS_FAULT_CORNER := slow_1p08V_125C
ABSTRACT_FAULTS := pin_moved:pins pin_direction:pins obstruction_missing:obstructions topmetal2_blocked:obstructions
MODEL_FAULTS := score_valid_late:figures setup_missing:figures

views-faults: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_CHECK)/block_$(VIEWS_FAULT_CORNER).txt $(VIEWS_DIR)/$(TOP)_$(VIEWS_FAULT_CORNER).lib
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
	  name=$${entry%%:*}; check=$${entry#*:}; script=$$(ls tests/faults/views/model_$$name.* | head -1); \
	  case $$script in *.awk) awk -f $$script;; *) sed -f $$script;; esac \
	    < $(VIEWS_DIR)/$(TOP)_$(VIEWS_FAULT_CORNER).lib > $(VIEWS_FAULTS)/$$name.lib; \
	  if cmp -s $(VIEWS_DIR)/$(TOP)_$(VIEWS_FAULT_CORNER).lib $(VIEWS_FAULTS)/$$name.lib; then \
	    echo "FAIL model_$$name: the fault changes nothing in the model"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory -s $(VIEWS_FAULTS)/$$name.txt || { status=1; continue; }; \
	  $(PORT_COMPARE) --corner $(VIEWS_FAULT_CORNER) --block $(VIEWS_CHECK)/block_$(VIEWS_FAULT_CORNER).txt \
	    --model $(VIEWS_FAULTS)/$$name.txt --pending /dev/null > $(VIEWS_FAULTS)/$$name.out; code=$$?; \
	  line=$$(grep "^FAIL $$check " $(VIEWS_FAULTS)/$$name.out); \
	  if [ $$code -eq 1 ] && [ -n "$$line" ]; then echo "model_$$name: seen to fail: $$line"; \
	  else echo "FAIL model_$$name: the check $$check did not fail (exit $$code)"; cat $(VIEWS_FAULTS)/$$name.out; status=1; fi; \
	done; \
	exit $$status

$(VIEWS_FAULTS)/%.txt: $(VIEWS_FAULTS)/%.lib
	$(call views_top_timing,$<,$@,$(VIEWS_FAULT_CORNER),fault_$*)
