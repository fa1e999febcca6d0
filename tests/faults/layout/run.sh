#!/bin/bash
# Faulty inputs of the layout check: the good report tree passes every
# check, and each fault folder, laid over a copy of it, must make its check
# print FAIL and exit with 1. Run from the project's root.
set -u
here=tests/faults/layout
work=${LAYOUT_FAULTS_DIR:-build/layout-faults}
rm -rf "$work"
mkdir -p "$work"
status=0

# fault folder and the check that must fail on it
faults="router_violations:router final_drc_short:final_drc antenna_nets:antenna
wiring_loops:wires unrouted_net:unrouted name_clash:names supply_open:supply placement_illegal:placement
figure_missing:unrouted endpoint_unconstrained:endpoints register_unclocked:endpoints
hold_negative:slack"

if python3 scripts/check_layout.py --reports "$here/good" --pending /dev/null > "$work/good.out"; then
  echo "good input: passes every check"
else
  echo "FAIL good input: the layout check fails on the good reports"
  cat "$work/good.out"
  status=1
fi

for entry in $faults; do
  name=${entry%%:*}
  check=${entry#*:}
  cp -r "$here/good" "$work/$name"
  cp -r "$here/$name/." "$work/$name/"
  python3 scripts/check_layout.py --reports "$work/$name" --pending /dev/null --only "$check" > "$work/$name.out"
  code=$?
  line=$(grep "^FAIL $check " "$work/$name.out")
  if [ $code -eq 1 ] && [ -n "$line" ]; then
    echo "$name: seen to fail: $line"
  else
    echo "FAIL $name: the check $check did not fail (exit $code)"
    cat "$work/$name.out"
    status=1
  fi
done
exit $status
