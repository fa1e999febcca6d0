#!/bin/bash
# Faulty inputs of the power breakdown. The report passes on the real
# inputs, and each sed script here makes a broken copy of one input, on which
# its step must stop with its message. Run from the project's root, after the
# real report (make power-breakdown does both):
#   tests/faults/power_breakdown/run.sh REPORT_JSON BENCH_LOG STIMULUS POWER_DIR
# The power script's own environment (POWER_LIBS, POWER_DB, POWER_SPEF,
# POWER_PORTS, POWER_ACTIVITY, POWER_CLOCKS, POWER_GATE_CELLS) and its command
# POWER_STA_RUN come from make.
set -u
here=tests/faults/power_breakdown
report_json=$1
bench_log=$2
stimulus=$3
power_dir=$4
work=${POWER_FAULTS_DIR:-build/power-faults}
rm -rf "$work"
mkdir -p "$work"
status=0

# The report on copies of its inputs, one of them replaced: $1 fault, then
# NAME=PATH for the replaced input
report() {
  local name=$1 input=$2
  local json=$report_json log=$bench_log data=$power_dir/data counts=$power_dir/sram_count/run.log
  case ${input%%=*} in
    json) json=${input#*=} ;;
    log) log=${input#*=} ;;
    data) data=${input#*=} ;;
    counts) counts=${input#*=} ;;
  esac
  python3 scripts/power_breakdown.py --run "$work/$name" --report-json "$json" --bench-log "$log" --data "$data" \
    --counts "$counts" --stimulus "$stimulus" --clocks "$POWER_CLOCKS" --out "$work/$name/out"
}

# The power script with one input replaced: $1 fault, $2 variable=path
tables() {
  local name=$1
  env "$2" POWER_DATA="$work/$name/data" $POWER_STA_RUN scripts/power_breakdown.tcl
}

. tests/faults/expect.sh

# A broken copy of a file: $1 fault, $2 file, $3 copy
broken() {
  mkdir -p "$(dirname "$3")"
  sed -f "$here/$1.sed" "$2" > "$3"
  if cmp -s "$2" "$3"; then
    echo "FAIL $1: the sed script changed nothing in $2"
    status=1
    return 1
  fi
}

if report good json="$report_json" > "$work/good.out" 2>&1; then
  echo "good inputs: the report passes"
else
  echo "FAIL good inputs: the report fails on the real inputs"
  tail -5 "$work/good.out"
  status=1
fi

# Inputs of the report
name=report_power_off
broken $name "$report_json" "$work/$name/report.json" &&
  expect $name 1 "^FAIL Total .* limit 2%" report $name json="$work/$name/report.json"
name=report_figure_missing
broken $name "$report_json" "$work/$name/report.json" &&
  expect $name 2 "^ERROR power breakdown: .*no figure power_mw" report $name json="$work/$name/report.json"
name=bench_cycles_missing
broken $name "$bench_log" "$work/$name/run.log" &&
  expect $name 2 "^ERROR power breakdown: .*no cycle count of clk_core" report $name log="$work/$name/run.log"
name=count_macro_missing
broken $name "$power_dir/sram_count/run.log" "$work/$name/run.log" &&
  expect $name 2 "^ERROR power breakdown: .*no count for .*u_slot\[4\]" report $name counts="$work/$name/run.log"
name=instances_unparsed
mkdir -p "$work/$name/data"
cp "$power_dir"/data/*.tsv "$work/$name/data/"
broken $name "$power_dir/data/power_instances.tsv" "$work/$name/data/power_instances.tsv" &&
  expect $name 2 "^ERROR power breakdown: .*power_instances.tsv:1000: unparsed line" report $name data="$work/$name/data"
rm -rf "$work/$name/data"
name=count_log_missing
expect $name 2 "^ERROR power breakdown: missing file" report $name counts="$work/$name/run.log"

# Inputs of the power script
name=activity_unparsed
broken $name "$POWER_ACTIVITY" "$work/$name/activity.tcl" &&
  expect $name 1 "^ERROR power breakdown: .*line 200000: unparsed line" tables $name POWER_ACTIVITY="$work/$name/activity.tcl"
rm -f "$work/$name/activity.tcl"
name=spef_net_missing
broken $name "$POWER_SPEF" "$work/$name/typ.spef" &&
  expect $name 1 "^ERROR power breakdown: .*1 loaded drivers without, first clk_core" tables $name POWER_SPEF="$work/$name/typ.spef"
rm -f "$work/$name/typ.spef"
name=spef_missing
expect $name 1 "^ERROR power breakdown: missing input" tables $name POWER_SPEF="$work/$name/none.spef"
exit $status
