#!/bin/bash
# Faulty inputs of the release figures (scripts/release_figures.py). The
# table is written on the real inputs of one column, then on broken copies,
# one input broken at a time, on each of which the script must stop with its
# message. Run from the project's root:
#   tests/faults/release_figures/run.sh REPORT_JSON CLOCK_RPT FINAL_DEF BREAKDOWN
set -u
report=$1
clock=$2
def=$3
breakdown=$4
work=${RELEASE_FIGURES_FAULTS_DIR:-build/release-figures-faults}
rm -rf "$work"
mkdir -p "$work"
status=0

# The script on one column: report, clock report, DEF, breakdown
figures() {
  python3 scripts/release_figures.py --column fault --report "$1" --clock "$2" --def "$3" --breakdown "$4"
}

. tests/faults/expect.sh

expect good 0 '^figure ' figures "$report" "$clock" "$def" "$breakdown"

sed 's/"power_mw"/"power_mw_renamed"/' "$report" > "$work/report_power_missing.json"
expect report_power_missing 1 "no figure 'power_mw'" figures "$work/report_power_missing.json" "$clock" "$def" "$breakdown"

sed 's/clock report: all figures pass/clock report: 1 figure fails/' "$clock" > "$work/clock_failing.rpt"
expect clock_failing 1 'does not say that all figures pass' figures "$report" "$work/clock_failing.rpt" "$def" "$breakdown"

sed '/insertion delay/d' "$clock" > "$work/clock_insertion_missing.rpt"
expect clock_insertion_missing 1 'no line for insertion' figures "$report" "$work/clock_insertion_missing.rpt" "$def" "$breakdown"

sed '0,/^    - hold/{/^    - hold/d}' "$def" > "$work/def_cell_missing.def"
expect def_cell_missing 1 'COMPONENTS declares [0-9]+ cells and lists' figures "$report" "$clock" "$work/def_cell_missing.def" "$breakdown"

sed '/^SRAM macros, internal and switching/d' "$breakdown" > "$work/breakdown_group_missing.rpt"
expect breakdown_group_missing 1 "no group 'SRAM macros" figures "$report" "$clock" "$def" "$work/breakdown_group_missing.rpt"

sed 's/^\(leakage, all cells *\)[0-9]*/\1many/' "$breakdown" > "$work/breakdown_unparsed.rpt"
expect breakdown_unparsed 1 'unparsed line' figures "$report" "$clock" "$def" "$work/breakdown_unparsed.rpt"

if [ $status -eq 0 ]; then
  echo "release figures: every fault seen to stop the script"
fi
exit $status
