#!/bin/bash
# Faulty inputs of the spare check: the built DEF passes every check, and
# each sed script here makes a broken copy of it on which its check must
# print FAIL and exit with 1. The ECO's window module checked against the
# column island must fail eco_map. Run from the project's root:
#   tests/faults/spares/run.sh DEF COLUMN_NETLIST WINDOW_NETLIST
set -u
here=tests/faults/spares
def=$1
column=$2
window=$3
work=${SPARES_FAULTS_DIR:-build/spares-faults}
rm -rf "$work"
mkdir -p "$work"
status=0

# sed script and the check that must fail on its copy
faults="tie_cut:ties output_used:outputs mix_short:mix unfixed:names cell_moved:islands
island_gone:pitch flop_unchained:chains flop_clock:clock"

run_check() {
  python3 scripts/check_spares.py --pending /dev/null "$@"
}

if run_check --def "$def" --eco-netlist column="$column" --eco-netlist mark="$window" > "$work/good.out"; then
  echo "good input: passes every check"
else
  echo "FAIL good input: the spare check fails on $def"
  cat "$work/good.out"
  status=1
fi

expect_fail() {
  local name=$1 check=$2
  shift 2
  run_check --only "$check" "$@" > "$work/$name.out"
  local code=$?
  local line
  line=$(grep "^FAIL $check " "$work/$name.out")
  if [ $code -eq 1 ] && [ -n "$line" ] && ! grep -q "can't run" <<< "$line"; then
    echo "$name: seen to fail: ${line:0:200}"
  else
    echo "FAIL $name: the check $check did not fail on its fault (exit $code)"
    cat "$work/$name.out"
    status=1
  fi
}

for entry in $faults; do
  name=${entry%%:*}
  check=${entry#*:}
  sed -f "$here/$name.sed" "$def" > "$work/$name.def"
  if cmp -s "$def" "$work/$name.def"; then
    echo "FAIL $name: the sed script changed nothing in $def"
    status=1
    continue
  fi
  expect_fail "$name" "$check" --def "$work/$name.def"
done
expect_fail window_on_column eco_map --def "$def" --eco-netlist column="$window"
exit $status
