#!/usr/bin/env bash
# The bubble run of the top-level testbench on a second build at another lane count
# Usage: scripts/lanes_bench.sh [LANES, default 7]
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${1:-7}
out=build/lanes$lanes

# copy of the RTL with the sizing parameter changed, nothing else
rm -rf "$out/rtl"
mkdir -p "$out"
cp -r rtl "$out/rtl"
sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$out/rtl/rxd_pkg.sv"
if ! grep -q "localparam int LANES = $lanes;" "$out/rtl/rxd_pkg.sv"; then
  echo "lanes bench: FAIL, LANES could not be set to $lanes" >&2
  exit 1
fi

# the bubble run and the workload, which checks the step of this build
status=0
for run in bubbles workload; do
  if ! scripts/run_bench.sh --rtl "$out/rtl" --out "$out/bench_$run" --only "$run"; then
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "lanes bench: PASS at $lanes lanes"
else
  echo "lanes bench: FAIL at $lanes lanes"
fi
exit "$status"
