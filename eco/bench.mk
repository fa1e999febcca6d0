# ECO revision's testbench: the base bench on the patched copy, every run
# against the ECO's expected scores (eco/bench.patch adds +revision=eco)
ECO_CONFIG := signoff/rxd_eco.toml
ECO_BENCH_OUT := $(abspath $(ECO_DIR))/signoff

# The copy holds the checkout's limits file unchanged, and the base's own
# lock check compares it with the lock wherever one is beside the checkout
eco-bench: eco-tree
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(ECO_BENCH_OUT)/bench

eco-mutants: eco-tree
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(ECO_BENCH_OUT)/mutants

eco-coverage: eco-tree
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out $(ECO_BENCH_OUT)/coverage

# Some runs on their own while working, such as make eco-bench-runs ONLY=flags
eco-bench-runs: eco-tree
	cd $(ECO_TREE) && FOUR_STATE_SIM="$(BENCH_SIM_RUN)" scripts/run_bench.sh --out $(abspath $(ECO_DIR))/bench_runs \
	  $(if $(ONLY),--only $(ONLY))

.PHONY: eco-bench eco-mutants eco-coverage eco-bench-runs
