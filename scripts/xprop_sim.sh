#!/usr/bin/env bash
# Four-state simulation of a netlist from unknown registers: after both resets
# and one short case, no control output may be unknown
# Usage: scripts/xprop_sim.sh [NETLIST] [CASE]   (CASE as tests/cases/NAME)
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/rxd/finish.v}"
case_base="${2:-tests/cases/reset_b}"
out=build/xprop
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
time_limit_s=1800

fail() {
  echo "xprop: FAIL, $*"
  exit 1
}

# Inputs and tools
[ -f "$netlist" ] || fail "no netlist $netlist"
for part in stim expect len; do
  [ -f "$case_base.$part.hex" ] || fail "no case file $case_base.$part.hex"
done
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no cell model $model"
done

# The simulator's command comes from tools/ and ends in its file-list option.
# It runs in four states and starts every register unknown.
simulator="${GATE_SIM:-}"
if [ -z "$simulator" ]; then
  simulator=$(printf 'print:\n\t@echo $(GATE_SIM)\n' | make --no-print-directory -s -f tools/tools.mk -f - print 2> /dev/null)
fi
[ -n "$simulator" ] || fail "no simulator command, tools/tools.mk sets no GATE_SIM"
command -v "${simulator%% *}" > /dev/null || fail "the simulator ${simulator%% *} is not installed"

rm -rf "$out/run"
mkdir -p "$out/run"
start=$(date +%s)
{
  echo "+define+FUNCTIONAL"
  printf -- '-v %s\n' "${models[@]}"
  echo "$(realpath "$netlist")"
  echo "$(realpath tests/xprop/xprop_tb.sv)"
} > "$out/run/files.f"

# Run
# shellcheck disable=SC2086
timeout "$time_limit_s" $simulator "$out/run/files.f" "+case=$case_base" > "$out/run/sim.log" 2>&1
status=$?
grep -v '^\S*: warning' "$out/run/sim.log" | grep -v '^\s*Time:' | tail -n 14
echo "took $(( $(date +%s) - start )) s, log in $out/run/sim.log"

if [ "$status" -eq 124 ]; then
  fail "the simulation ran past $time_limit_s s"
fi
if [ "$status" -ne 0 ] || ! grep -q '^XPROP PASS' "$out/run/sim.log"; then
  fail "$netlist"
fi
echo "xprop: PASS"
