#!/bin/sh
# Unit benches of the multiply-add and the solver, in Verilator.
# Usage: tests/unit/solver/run.sh [lane counts, default 4 7 9]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench="$root/tests/unit/solver"
build="${BUILD:-$root/build/solver}"
threads=${THREADS:-3}
lanes=${*:-4 7 9}
mkdir -p "$build"

rtl="${RTL:-$root/rtl}"
solver_files="$rtl/rxd_pkg.sv $rtl/rxd_schedule_pkg.sv $rtl/rxd_clock_gate.sv $rtl/rxd_seed_table.sv
  $rtl/rxd_fma.sv $rtl/rxd_lane.sv $rtl/rxd_solver.sv $bench/../common/sg13g2_slgcp_1.sv"
fma_files="$rtl/rxd_pkg.sv $rtl/rxd_fma.sv"
options="--binary --timing -Wno-fatal -Wno-lint -Wno-style -j $threads"

# VECTORS names a folder whose vectors are used as they are
vectors="${VECTORS:-$build}"
if [ -z "${VECTORS:-}" ]; then
  python3 "$bench/gen_vectors.py" fma "$vectors/fma_vectors.txt" --count 20000 --seed 1
  python3 "$bench/gen_vectors.py" solver "$vectors/solver_vectors.txt" --count 300 --seed 1
fi

failed=0
passed=0

# multiply-add vectors, unless FMA_BENCH is 0
if [ "${FMA_BENCH:-1}" != 0 ]; then
  verilator $options --top-module fma_tb -Mdir "$build/fma" -o fma_tb $fma_files "$bench/fma_tb.sv" > "$build/fma_build.log"
  if (cd "$build" && ./fma/fma_tb +vectors="$vectors/fma_vectors.txt") > "$build/fma.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^fma_tb:" "$build/fma.log"
fi

# solver loads at each lane count
for count in $lanes; do
  directory="$build/lanes$count"
  verilator $options --top-module solver_tb -GLANES="$count" -Mdir "$directory" -o solver_tb \
    $solver_files "$bench/solver_tb.sv" > "$directory.build.log"
  if (cd "$build" && ./"lanes$count"/solver_tb +vectors="$vectors/solver_vectors.txt") > "$directory.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^solver_tb:" "$directory.log"
done

# a reset in mid-traffic, on the first lane count's build
first=${lanes%% *}
if (cd "$build" && ./"lanes$first"/solver_tb +vectors="$vectors/solver_vectors.txt" +reset_load=150 +bubbles=30) \
    > "$build/reset.log" 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
grep "^solver_tb:" "$build/reset.log"

echo "solver unit benches: $passed passed, $failed failed"
test "$failed" -eq 0
