#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run each run, then one run in the four-state simulator.
# Usage: scripts/run_bench.sh [--only TEST] [--random-start SEED] [--rtl DIR --out DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

period_ns=6.667
threads=2
four_state_test="+test=reset_both"
out=build/bench
rtl=rtl
random_seed=""
only=""

while [ $# -gt 0 ]; do
  case "$1" in
    --only) only="$2"; shift 2 ;;
    --random-start) random_seed="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

# Sources and runs as the design description lists them, with the kit's models of the macros and
# the clock gate cell as libraries
read_design() {
  python3 -c '
import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[key]
print("\n".join(value))' "$@"
}
mapfile -t design < <(read_design files | sed "s#^rtl/#$rtl/#")
mapfile -t bench < <(read_design bench files)
mapfile -t runs < <(read_design bench plusargs)
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
mkdir -p "$out"
{
  echo "+define+FUNCTIONAL"
  printf -- '-v %s\n' "${models[@]}"
  printf '%s\n' "${design[@]}" "${bench[@]}"
} > "$out/files.f"

# Verilator build
build_options=(--binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module rxd_tb)
if [ -n "$random_seed" ]; then
  build_options+=(--x-assign unique --x-initial unique)
fi
start=$(date +%s)
if ! verilator "${build_options[@]}" -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" >&2 || true
  echo "bench: the Verilator build failed, see $out/build.log" >&2
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# A run passes when it printed no failure and its last line before the simulator's own report is BENCH PASS
verdict() {
  local log="$1"
  local last
  if grep -q 'BENCH FAIL\|%Error\|%Fatal\|\$readmem file not found' "$log"; then
    echo FAIL
    return
  fi
  last=$(sed '/^- .*: Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v '^FIGURE \|^- \|^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    echo PASS
  else
    echo FAIL
  fi
}

run_one() {
  local plusargs="$1"
  local name log begin end
  local extra=()
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  if [ -n "$random_seed" ]; then
    extra=(+verilator+rand+reset+2 "+verilator+seed+$random_seed")
  fi
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vrxd_tb" "${extra[@]}" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  printf '%-22s %6.1f s  %s\n' "$name" "$(echo "$end - $begin" | bc)" "$(verdict "$log")"
}
export -f run_one verdict
export out period_ns random_seed

# Runs, two at a time. A run is selected by its test, the first of its plusargs, so that a
# revision's runs keep their other plusargs.
selected=()
four_state_run="$four_state_test"
for plusargs in "${runs[@]}"; do
  if [ -z "$only" ] || [ "${plusargs%% *}" = "+test=$only" ]; then
    selected+=("$plusargs")
  fi
  if [ "${plusargs%% *}" = "$four_state_test" ]; then
    four_state_run="$plusargs"
  fi
done
start=$(date +%s.%N)
printf '%s\n' "${selected[@]}" | xargs -P "$threads" -I{} bash -c 'run_one "{}"' | tee "$out/summary.txt"
printf 'all runs took %.1f s on %d threads\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$threads"
grep -h '^FIGURE' "$out"/run.*.log || true
failed=$(grep -c 'FAIL$' "$out/summary.txt" || true)

# One run in the four-state simulator; tools/ gives its command, which ends in its file-list option
four_state_failed=0
if [ -z "$only" ] && [ -z "$random_seed" ]; then
  log="$out/four_state.log"
  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "four-state ${four_state_run}: FAIL, FOUR_STATE_SIM is not set"
    four_state_failed=1
  else
    # shellcheck disable=SC2086
    $FOUR_STATE_SIM "$out/files.f" $four_state_run "+period_ns=$period_ns" > "$log" 2>&1 || true
    if [ "$(verdict "$log")" = PASS ]; then
      echo "four-state ${four_state_run}: PASS"
    else
      echo "four-state ${four_state_run}: FAIL, see $log"
      four_state_failed=1
    fi
  fi
fi

[ "$failed" -eq 0 ] && [ "$four_state_failed" -eq 0 ]
