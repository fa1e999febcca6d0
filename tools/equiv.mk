# Equivalence of the last layout netlist with the RTL, in two jobs: the RTL
# against the synthesized netlist, with the synthesis's stages as hints, then
# that netlist against the layout's. Together they prove the layout equal to
# the RTL. One job from the RTL to the layout's netlist left 23 points of a
# lane's multiplier undecided after 1,200 s, where the layout's repairs had
# mapped its gates anew; each of the two jobs took under a minute.

EQUIV_EXE := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 1200

# Scan is stitched in the layout: its outputs leave both designs, its controls are held
EQUIV_CLOCKS := clk_core clk_mem
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CONSTANTS := scan_en: 0, test_mode: 0

# A sed script given as EQUIV_EDIT breaks a copy of the candidate, in a folder of its own
EQUIV_EDIT :=
EQUIV_DIR := build/equiv$(if $(EQUIV_EDIT),/$(basename $(notdir $(EQUIV_EDIT))))
EQUIV_INPUTS := $(EQUIV_DIR)/inputs

# The last stage's netlist, as placed or routed, also for the netlist simulations
LAYOUT_NETLIST := $(EQUIV_DIR)/layout.v

# The synthesized netlist between the two, and the stages that its synthesis
# wrote (SYNTH_STAGES in tools.mk)
EQUIV_MIDDLE = $(BUILD_DIR)/synth.v
EQUIV_STAGES = $(BUILD_DIR)/synth_stages
EQUIV_SYNTH_DIR = $(EQUIV_DIR)/synth

# Reference: the RTL as word-level cells, with the cells and macros as library boxes
$(EQUIV_INPUTS)/reference.v: $(RTL) $(SLOW_LIBS) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: reference from the RTL, log in $(EQUIV_DIR)/reference.log"
	@$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# The RTL again with its scan outputs, for the first job
$(EQUIV_SYNTH_DIR)/inputs/reference.v: $(RTL) $(SLOW_LIBS) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: reference with the scan outputs, log in $(EQUIV_SYNTH_DIR)/reference.log"
	@$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings $(EQUIV_SYNTH_DIR)/reference.findings -o $@ $(RTL) \
	  > $(EQUIV_SYNTH_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_SYNTH_DIR)/reference.log; exit 1; }

# The synthesized netlist and its stages, copied below the first job's folder,
# and the same netlist without the scan outputs, the golden of the second job
$(EQUIV_SYNTH_DIR)/inputs/candidate.v $(EQUIV_INPUTS)/middle.v &: $(EQUIV_MIDDLE) tools/equiv_middle.tcl tools/equiv_ports.tcl
	@mkdir -p $(EQUIV_SYNTH_DIR)/inputs $(EQUIV_INPUTS)
	@test -d $(EQUIV_STAGES) || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(EQUIV_SYNTH_DIR)/inputs/stages
	@cp -r $(EQUIV_STAGES) $(EQUIV_SYNTH_DIR)/inputs/stages
	@cp $(EQUIV_MIDDLE) $(EQUIV_SYNTH_DIR)/inputs/candidate.v
	@echo "equiv: synthesized netlist without the scan outputs, log in $(EQUIV_DIR)/middle.log"
	@env EQUIV_MIDDLE=$(abspath $(EQUIV_MIDDLE)) EQUIV_MIDDLE_CUT=$(abspath $(EQUIV_INPUTS))/middle.v \
	  EQUIV_TOP=$(TOP) EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	  $(PNR_EXE) -threads $(EQUIV_THREADS) -exit tools/equiv_middle.tcl \
	  > $(EQUIV_DIR)/middle.log 2>&1 || { tail -20 $(EQUIV_DIR)/middle.log; exit 1; }

# Candidate: the last stage's database written out, then without the scan outputs
$(LAYOUT_NETLIST) $(EQUIV_INPUTS)/candidate.v &: $$(BUILD_DIR)/$$(LAST_STAGE).odb tools/equiv_netlist.tcl tools/equiv_ports.tcl $(EQUIV_EDIT)
	@mkdir -p $(EQUIV_INPUTS)
	@echo "equiv: netlists of $(BUILD_DIR)/$(LAST_STAGE).odb, log in $(EQUIV_DIR)/netlist.log"
	@env EQUIV_DB=$(abspath $<) EQUIV_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	  EQUIV_CANDIDATE=$(abspath $(EQUIV_INPUTS))/candidate.v EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(PNR_EXE) -threads $(EQUIV_THREADS) -exit tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
ifneq ($(EQUIV_EDIT),)
	@sed -f $(EQUIV_EDIT) $(EQUIV_INPUTS)/candidate.v > $(EQUIV_INPUTS)/candidate.edited
	@if cmp -s $(EQUIV_INPUTS)/candidate.v $(EQUIV_INPUTS)/candidate.edited; then \
	  echo "equiv: $(EQUIV_EDIT) changes nothing in the candidate"; exit 1; fi
	@diff $(EQUIV_INPUTS)/candidate.v $(EQUIV_INPUTS)/candidate.edited || true
	@mv $(EQUIV_INPUTS)/candidate.edited $(EQUIV_INPUTS)/candidate.v
endif

comma := ,

# Each job names the libraries by their real paths, and its inputs lie one
# folder below the folder that it runs in, as the checker demands. A job file
# is rewritten only when its text changes: $(1) golden, $(2) extra lines.
define equiv_job
	@mkdir -p $(@D)
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/$(1)', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/candidate.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(realpath $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQUIV_CONSTANTS)}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; \
	  $(2) \
	} > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(EQUIV_SYNTH_DIR)/job.yaml: FORCE
	$(call equiv_job,reference.v,echo "hints: [inputs/stages]";)

$(EQUIV_DIR)/job.yaml: FORCE
	$(call equiv_job,middle.v,)

$(EQUIV_SYNTH_DIR)/inputs/reference.v.boxes: $(EQUIV_SYNTH_DIR)/inputs/reference.v
$(EQUIV_INPUTS)/reference.v.boxes: $(EQUIV_INPUTS)/reference.v

# Only exit 0 is a pass; 2 (no answer within the budget) fails like a
# difference: $(1) the job's folder, $(2) its title
define equiv_run
	@rm -f $@
	@echo "equiv: $(2), log in $(1)/check.out"
	@cd "$$(realpath $(1))" && \
	  /usr/bin/time -f "equiv %e s wall, %M kB peak" -o check.time \
	  $(EQUIV_EXE) --config job.yaml > check.out 2>&1; \
	  status=$$?; \
	  cat check.time; \
	  grep 'Verdict' check.out; \
	  if [ $$status -ne 0 ]; then \
	    grep -m 12 'Found difference\|diagnosis' check.out; \
	    echo "equiv: FAIL, exit $$status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"; \
	    exit 1; \
	  fi
	@grep 'Verdict' $(1)/check.out > $@
endef

$(EQUIV_SYNTH_DIR)/equiv.pass: $(EQUIV_SYNTH_DIR)/job.yaml $(EQUIV_SYNTH_DIR)/inputs/reference.v \
  $(EQUIV_SYNTH_DIR)/inputs/candidate.v
	$(call equiv_run,$(EQUIV_SYNTH_DIR),RTL against the synthesized netlist)

$(EQUIV_DIR)/equiv.pass: $(EQUIV_SYNTH_DIR)/equiv.pass $(EQUIV_DIR)/job.yaml $(EQUIV_INPUTS)/middle.v \
  $(EQUIV_INPUTS)/reference.v $(EQUIV_INPUTS)/candidate.v
	$(call equiv_run,$(EQUIV_DIR),synthesized netlist against the $(LAST_STAGE) netlist)

equiv: $(EQUIV_DIR)/equiv.pass
