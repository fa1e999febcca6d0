# Proofs that surviving mutants change no output that is read
#
# Only PASS is a proof. FAIL, an undecided result and a run past the time
# limit all fail, and each miter's control mutant, which the ports do see,
# must end in FAIL with a trace.
MUTANT_PROOF_DIR := build/mut/proofs
MUTANT_PROOF_SECONDS := 1800
MUTANT_ECO_TREE := build/mut/eco/tree

# input unit of the base revision: port_valid_q and ready_last_q lose their reset
INPUT_PROOFS := port_valid ready_last
INPUT_CONTROLS := skid_count

# covariance former of the ECO revision: mark_q and the load flags' hold paths
COVARIANCE_PROOFS := mark_hold last_row_hold first_strip_hold
COVARIANCE_CONTROLS := first_strip_source
COVARIANCE_RTL := $(addprefix $(MUTANT_ECO_TREE)/rtl/,rxd_pkg.sv rxd_frontend_pkg.sv rxd_schedule_pkg.sv \
  rxd_clock_gate.sv rxd_int_to_fp32.sv rxd_flag_window.sv rxd_covariance.sv)

# the mutated register and the one output that it may reach
COVARIANCE_REGISTER_mark_hold := mark_q load_mark
COVARIANCE_REGISTER_last_row_hold := load_last_row_q load_last_row
COVARIANCE_REGISTER_first_strip_hold := load_first_strip_q load_first_strip

# The ECO revision's sources, from a copy of its own; the copy keeps the
# dates of unchanged files, so the sources are touched to stand as made
$(COVARIANCE_RTL) &: eco/rtl.patch $(RTL)
	$(MAKE) eco-tree ECO_DIR=$(patsubst %/tree,%,$(MUTANT_ECO_TREE))
	@touch $(COVARIANCE_RTL)

# Mutated sources. A script that changes no more than the module name fails.
$(MUTANT_PROOF_DIR)/mutants/input_%.sv: tests/mutants/input_%.sed rtl/rxd_input.sv
	@mkdir -p $(@D)
	@sed -f $< rtl/rxd_input.sv > $@
	@if [ "$$(diff rtl/rxd_input.sv $@ | grep -c '^[<>]')" -le 2 ]; then \
	  echo "mutant-proofs: $< changes no more than the module name"; rm $@; exit 1; fi

$(MUTANT_PROOF_DIR)/mutants/covariance_%.sv: tests/mutants/covariance_%.sed $(MUTANT_ECO_TREE)/rtl/rxd_covariance.sv
	@mkdir -p $(@D)
	@sed -f $< $(MUTANT_ECO_TREE)/rtl/rxd_covariance.sv > $@
	@if [ "$$(diff $(MUTANT_ECO_TREE)/rtl/rxd_covariance.sv $@ | grep -c '^[<>]')" -le 2 ]; then \
	  echo "mutant-proofs: $< changes no more than the module name"; rm $@; exit 1; fi

# One run of a miter; its result line and time are kept beside its folder
define mutant_proof_run
@echo "mutant-proofs: $(1) $(2), log in $(MUTANT_PROOF_DIR)/$(1)_$(2).log"
@/usr/bin/time -f "%e s" -o $(MUTANT_PROOF_DIR)/$(1)_$(2).time \
  timeout $(MUTANT_PROOF_SECONDS) sby -f -d $(MUTANT_PROOF_DIR)/$(1)_$(2) tests/mutants/$(1).sby $(2) \
  > $(MUTANT_PROOF_DIR)/$(1)_$(2).log 2>&1; \
  status=$$?; \
  result=$$(grep -o 'DONE (.*' $(MUTANT_PROOF_DIR)/$(1)_$(2).log | tail -1); \
  echo "$${result:-no result, exit $$status} in $$(tail -1 $(MUTANT_PROOF_DIR)/$(1)_$(2).time)" > $@; \
  cat $@
endef

$(MUTANT_PROOF_DIR)/input_unit_%.status: $(MUTANT_PROOF_DIR)/mutants/input_%.sv tests/mutants/input_unit.sby \
    tests/mutants/input_miter.sv tests/mutants/clock_gate_cell.sv rtl/rxd_input.sv rtl/rxd_pkg.sv \
    rtl/rxd_frontend_pkg.sv rtl/rxd_clock_gate.sv
	$(call mutant_proof_run,input_unit,$*)

$(MUTANT_PROOF_DIR)/covariance_%.status: $(MUTANT_PROOF_DIR)/mutants/covariance_%.sv tests/mutants/covariance.sby \
    tests/mutants/covariance_miter.sv tests/mutants/clock_gate_cell.sv $(COVARIANCE_RTL)
	$(call mutant_proof_run,covariance,$*)

# The covariance miter leaves load_data out, so the mutated register must
# reach no output of the module but its own flag, through any path
$(MUTANT_PROOF_DIR)/covariance_%.cone: $(MUTANT_PROOF_DIR)/mutants/covariance_%.sv $(COVARIANCE_RTL)
	@echo "mutant-proofs: covariance $*, outputs reached by $(word 1,$(COVARIANCE_REGISTER_$*))"
	@test -n "$(COVARIANCE_REGISTER_$*)" || { echo "mutant-proofs: no register named for $*"; exit 1; }
	@yosys -q -l $(MUTANT_PROOF_DIR)/covariance_$*.cone.log -p \
	  "read_slang --top rxd_covariance_mutant $(filter-out %/rxd_covariance.sv,$(COVARIANCE_RTL)) tests/mutants/clock_gate_cell.sv $<; \
	   prep -top rxd_covariance_mutant; flatten; opt_clean; \
	   select -assert-none w:$(word 1,$(COVARIANCE_REGISTER_$*)) %co* o:* %i o:$(word 2,$(COVARIANCE_REGISTER_$*)) %d" \
	  > /dev/null 2>&1 || { echo "mutant-proofs: $(word 1,$(COVARIANCE_REGISTER_$*)) reaches another output"; exit 1; }
	@touch $@

mutant-proof-input-%: $(MUTANT_PROOF_DIR)/input_unit_%.status
	@grep -q '^DONE (PASS, rc=0)' $< || { echo "mutant-proofs: input unit $* not proved"; exit 1; }

mutant-proof-covariance-%: $(MUTANT_PROOF_DIR)/covariance_%.status $(MUTANT_PROOF_DIR)/covariance_%.cone
	@grep -q '^DONE (PASS, rc=0)' $< || { echo "mutant-proofs: covariance $* not proved"; exit 1; }

mutant-control-input-%: $(MUTANT_PROOF_DIR)/input_unit_%.status
	@grep -q '^DONE (FAIL, rc=2)' $< || { echo "mutant-proofs: control $* was not shown to differ"; exit 1; }
	@test -s $(MUTANT_PROOF_DIR)/input_unit_$*/engine_0/trace.vcd || { echo "mutant-proofs: control $* left no trace"; exit 1; }

mutant-control-covariance-%: $(MUTANT_PROOF_DIR)/covariance_%.status
	@grep -q '^DONE (FAIL, rc=2)' $< || { echo "mutant-proofs: control $* was not shown to differ"; exit 1; }
	@test -s $(MUTANT_PROOF_DIR)/covariance_$*/engine_0/trace.vcd || { echo "mutant-proofs: control $* left no trace"; exit 1; }

mutant-proofs: $(addprefix mutant-control-input-,$(INPUT_CONTROLS)) $(addprefix mutant-proof-input-,$(INPUT_PROOFS)) \
  $(addprefix mutant-control-covariance-,$(COVARIANCE_CONTROLS)) $(addprefix mutant-proof-covariance-,$(COVARIANCE_PROOFS))
	@echo "mutant-proofs: PASS, $(words $(INPUT_PROOFS) $(COVARIANCE_PROOFS)) proved and $(words $(INPUT_CONTROLS) $(COVARIANCE_CONTROLS)) controls shown to differ"

# ECO 10 leaves the background's gate open, so the background reloads in
# each of the nine load cycles. At 4 lanes the step of 30 cycles leaves its
# inputs still for that time; at 7 lanes the step is 18 cycles and the next
# token's chunks arrive within it. The bubble run of a 7-lane copy of the ECO
# RTL must pass as it is and fail with the mutant.
MUTANT_LANES_DIR := build/mut/lanes7

mutant-lanes-background: $(MUTANT_ECO_TREE)/rtl/rxd_covariance.sv tests/mutants/covariance_background_scan.sed
	@rm -rf $(MUTANT_LANES_DIR)
	@mkdir -p $(MUTANT_LANES_DIR)/clean $(MUTANT_LANES_DIR)/mutant
	@cp -r $(MUTANT_ECO_TREE)/rtl $(MUTANT_LANES_DIR)/clean/rtl
	@sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = 7;/' $(MUTANT_LANES_DIR)/clean/rtl/rxd_pkg.sv
	@grep -q 'localparam int LANES = 7;' $(MUTANT_LANES_DIR)/clean/rtl/rxd_pkg.sv || { echo "mutant-lanes: LANES not set"; exit 1; }
	@cp -r $(MUTANT_LANES_DIR)/clean/rtl $(MUTANT_LANES_DIR)/mutant/rtl
	@sed -i -f tests/mutants/covariance_background_scan.sed $(MUTANT_LANES_DIR)/mutant/rtl/rxd_covariance.sv
	@! cmp -s $(MUTANT_LANES_DIR)/clean/rtl/rxd_covariance.sv $(MUTANT_LANES_DIR)/mutant/rtl/rxd_covariance.sv \
	  || { echo "mutant-lanes: the sed script changes nothing"; exit 1; }
	@cd $(MUTANT_ECO_TREE) && scripts/run_bench.sh --rtl $(abspath $(MUTANT_LANES_DIR))/clean/rtl \
	  --out $(abspath $(MUTANT_LANES_DIR))/clean/bench --only bubbles > $(abspath $(MUTANT_LANES_DIR))/clean.log 2>&1 \
	  || { echo "mutant-lanes: the clean 7-lane copy fails, see $(MUTANT_LANES_DIR)/clean.log"; exit 1; }
	@cd $(MUTANT_ECO_TREE) && ! scripts/run_bench.sh --rtl $(abspath $(MUTANT_LANES_DIR))/mutant/rtl \
	  --out $(abspath $(MUTANT_LANES_DIR))/mutant/bench --only bubbles > $(abspath $(MUTANT_LANES_DIR))/mutant.log 2>&1 \
	  || { echo "mutant-lanes: the bubble run at 7 lanes misses ECO 10"; exit 1; }
	@grep -m 1 'BENCH FAIL' $(MUTANT_LANES_DIR)/mutant/bench/*.log
	@echo "mutant-lanes: PASS, the 7-lane bubble run passes and catches ECO 10"

# The mutated sources and results stay for inspection
.PRECIOUS: $(MUTANT_PROOF_DIR)/mutants/input_%.sv $(MUTANT_PROOF_DIR)/mutants/covariance_%.sv \
  $(MUTANT_PROOF_DIR)/input_unit_%.status $(MUTANT_PROOF_DIR)/covariance_%.status $(MUTANT_PROOF_DIR)/covariance_%.cone

.PHONY: mutant-proofs mutant-lanes-background
