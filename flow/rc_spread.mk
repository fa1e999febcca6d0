# How the kit's spread of wire resistance moves a routed build's slack.
# Sign-off's max and min parasitics scale capacitance only; the kit's min and
# max rule sets also put the wires' resistance 0.83 and 1.17 times nominal.
# Each corner's capacitance factor is kept, its resistance is scaled both
# ways, and the whole block is timed by the layout tool in every mode at each
# corner, in a session of its own. A report of the changes against the
# nominal resistance, not a sign-off check of the targets.

SPREAD_DIR = $(BUILD_DIR)/reports/rc_spread
SPREAD_RES := 0.83 1.17
SPREAD_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SPREAD_NOMINAL := R1.00
spread_spef = $(SPREAD_DIR)/$(TOP)_$(1)_R$(2).spef
SPREAD_SPEF = $(foreach corner,$(SPREAD_CORNERS),$(foreach res,$(SPREAD_RES),$(call spread_spef,$(corner),$(res))))

# The parasitics of the spread, one extraction as the views' own
$(SPREAD_SPEF) &: $(VIEWS_STAMP)
	@mkdir -p $(SPREAD_DIR)
	$(call views_logged,spread_spef,$(VIEWS_RUN) VIEWS_DIR=$(abspath $(SPREAD_DIR)) VIEWS_STEP=spef \
	  VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	  VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_CUT_RESISTANCE="$(VIEWS_CUT_RESISTANCE)" \
	  VIEWS_RC_SCALES="$(foreach corner,$(SPREAD_CORNERS),$(foreach res,$(SPREAD_RES),\
	    $(corner) $(VIEWS_RC_SCALE_$(VIEWS_RC_$(corner))) $(res) $(abspath $(call spread_spef,$(corner),$(res)))))" \
	  $(EXTRACT_RUN) flow/views.tcl)

# Figures of one mode at one corner on one set of parasitics: $(1) mode, $(2) corner, $(3) name, $(4) SPEF
define spread_figures
$(SPREAD_DIR)/$(1)_$(2)_$(3).txt: $(4) $(VIEWS_STAMP) scripts/rc_spread.tcl scripts/timing_session.tcl
	@mkdir -p $$(@D)
	$$(call views_logged,spread_$(1)_$(2)_$(3),env SPREAD_DB=$(abspath $(VIEWS_DB)) SPREAD_LIBS="$(VIEWS_LIBS_$(2))" \
	  SPREAD_SPEF=$(abspath $(4)) SPREAD_SDC=$(abspath $(VIEWS_SDC_DIR)/$(DESIGN)_$(1).sdc) \
	  SPREAD_MODE=$(1) SPREAD_CORNER=$(2) SPREAD_RC=$(3) SPREAD_FIGURES=$$(abspath $$@) $(PNR_RUN) scripts/rc_spread.tcl)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(SPREAD_CORNERS),\
  $(eval $(call spread_figures,$(mode),$(corner),$(SPREAD_NOMINAL),$(VIEWS_DIR)/$(TOP)_$(VIEWS_RC_$(corner)).spef))\
  $(foreach res,$(SPREAD_RES),$(eval $(call spread_figures,$(mode),$(corner),R$(res),$(call spread_spef,$(corner),$(res)))))))

SPREAD_FIGURES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(SPREAD_CORNERS),\
  $(foreach rc,$(SPREAD_NOMINAL) $(addprefix R,$(SPREAD_RES)),$(SPREAD_DIR)/$(mode)_$(corner)_$(rc).txt)))
SPREAD_REPORT = python3 scripts/report_rc_spread.py --nominal $(SPREAD_NOMINAL)

$(SPREAD_DIR)/rc_spread.rpt: $(SPREAD_FIGURES) scripts/report_rc_spread.py
	$(call views_checked,$(SPREAD_REPORT) $(SPREAD_FIGURES))

# The report seen to stop when it cannot read its figures: one file broken by
# each script in tests/faults/rc_spread (name:file it breaks), one left out
SPREAD_FAULTS := unreadable:shift_slow_1p08V_125C_R0.83
SPREAD_FAULTS_DIR = $(BUILD_DIR)/reports/rc_spread_faults

rc-spread-faults: $(SPREAD_FIGURES)
	@rm -rf $(SPREAD_FAULTS_DIR)
	@mkdir -p $(SPREAD_FAULTS_DIR)
	@status=0; \
	for entry in $(SPREAD_FAULTS) missing:func_fast_1p32V_m40C_R1.17; do \
	  name=$${entry%%:*}; file=$${entry#*:}; mkdir -p $(SPREAD_FAULTS_DIR)/$$name; \
	  cp $(SPREAD_FIGURES) $(SPREAD_FAULTS_DIR)/$$name/; \
	  if [ $$name = missing ]; then rm $(SPREAD_FAULTS_DIR)/$$name/$$file.txt; \
	  else sed -f tests/faults/rc_spread/$$name.sed $(SPREAD_DIR)/$$file.txt > $(SPREAD_FAULTS_DIR)/$$name/$$file.txt; \
	    if cmp -s $(SPREAD_DIR)/$$file.txt $(SPREAD_FAULTS_DIR)/$$name/$$file.txt; then \
	      echo "FAIL rc spread fault $$name: the fault changes nothing"; status=1; continue; fi; fi; \
	  $(SPREAD_REPORT) $(addprefix $(SPREAD_FAULTS_DIR)/$$name/,$(notdir $(SPREAD_FIGURES))) \
	    > $(SPREAD_FAULTS_DIR)/$$name.out; code=$$?; \
	  line=$$(grep "^ERROR " $(SPREAD_FAULTS_DIR)/$$name.out | head -1); \
	  if [ $$code -eq 2 ] && [ -n "$$line" ]; then echo "rc spread fault $$name: seen to stop: $$line"; \
	  else echo "FAIL rc spread fault $$name: the report did not stop (exit $$code)"; cat $(SPREAD_FAULTS_DIR)/$$name.out; status=1; fi; \
	done; exit $$status

rc-spread: $(SPREAD_DIR)/rc_spread.rpt rc-spread-faults

# The ECO revision's, on its routed database, after its views (whose stamp
# both sub-makes would otherwise write at once)
eco-rc-spread: eco-views-check
	$(MAKE) --no-print-directory rc-spread BUILD_DIR=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/finish.odb

.PHONY: rc-spread rc-spread-faults eco-rc-spread
