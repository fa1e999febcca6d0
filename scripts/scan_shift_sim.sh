#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist
# Usage: scripts/scan_shift_sim.sh [NETLIST]   (Verilog, or a placed or routed DEF)
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/rxd/finish.v}"
out=build/scan-sim
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
time_limit_s=1800

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

# Inputs and tools
[ -f "$netlist" ] || fail "no netlist $netlist"
command -v python3 > /dev/null || fail "python3 is not installed"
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

# The simulator's command comes from tools/ and ends in its file-list option
simulator="${GATE_SIM:-}"
if [ -z "$simulator" ]; then
  simulator=$(printf 'print:\n\t@echo $(GATE_SIM)\n' | make --no-print-directory -s -f tools/tools.mk -f - print 2> /dev/null)
fi
[ -n "$simulator" ] || fail "no simulator command, tools/tools.mk sets no GATE_SIM"
command -v "${simulator%% *}" > /dev/null || fail "the simulator ${simulator%% *} is not installed"

rm -rf "$out/run"
mkdir -p "$out/run"
start=$(date +%s)

# A DEF is first written out as a Verilog netlist
if [[ "$netlist" == *.def ]]; then
  command -v openroad > /dev/null || fail "openroad is not installed, and it reads the DEF"
  lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
  lefs+=" $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
  lefs+=" $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"
  if ! env SCAN_LEFS="$lefs" SCAN_DEF="$netlist" SCAN_NETLIST="$out/run/netlist.v" \
      openroad -no_init -no_splash -threads 2 -exit tests/scan/def_to_verilog.tcl > "$out/run/def_to_verilog.log" 2>&1; then
    fail "the DEF could not be read, see $out/run/def_to_verilog.log"
  fi
  netlist="$out/run/netlist.v"
fi

# Chain lengths from the netlist
python3 tests/scan/trace_chains.py "$netlist" --plusargs "$out/run/chains.args" | tee "$out/run/trace.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains of $netlist could not be traced"
mapfile -t plusargs < "$out/run/chains.args"
traced=$(grep -c '^trace chain' "$out/run/trace.txt")

{
  echo "+define+FUNCTIONAL"
  printf -- '-v %s\n' "${models[@]}"
  echo "$(realpath "$netlist")"
  echo "$(realpath tests/scan/scan_shift_tb.sv)"
} > "$out/run/files.f"

# Shift
# shellcheck disable=SC2086
timeout "$time_limit_s" $simulator "$out/run/files.f" "${plusargs[@]}" > "$out/run/sim.log" 2>&1
status=$?
grep '^chain [0-9]* length' "$out/run/sim.log"
passed=$(grep -c '^chain [0-9]* length [0-9]* PASS' "$out/run/sim.log")
echo "took $(( $(date +%s) - start )) s, log in $out/run/sim.log"

if [ "$status" -eq 124 ]; then
  fail "the simulation ran past $time_limit_s s"
fi
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/run/sim.log" || [ "$passed" -ne "$traced" ]; then
  grep -m 5 '^ERROR\|error:' "$out/run/sim.log"
  fail "$passed of $traced chains shift in order"
fi
echo "scan shift: PASS, $passed chains"
