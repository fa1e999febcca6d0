#!/usr/bin/env bash
# Gating bench on each mutant of mutants/, a sed script applied to a copy of
# its revision's RTL (control_ mutants take the base). The first line of a
# script names the files it changes. The bench must fail with a GATING FAIL
# line on every mutant listed in KILLED, and the others are reported as run.
# Usage: run_mutants.sh BASE_TREE ECO_TREE OUT
set -euo pipefail
cd "$(dirname "$0")"

base_tree=$1
eco_tree=$2
out=$3

KILLED="base_11_capture_gate eco_1_address_load eco_13_enable_reset eco_15_background_scan eco_29_address_scan
  eco_95_capture_load eco_98_enable_reset eco_101_address_load eco_105_mark_hold control_row_window
  control_stage_score control_descriptor_twice control_first_row_read control_lane_load control_reset_window"

status=0
missed=0
mkdir -p "$out"

for script in mutants/*.sed; do
  name=$(basename "$script" .sed)
  case "$name" in
    base_* | control_*) tree=$base_tree; revision=base ;;
    eco_*) tree=$eco_tree; revision=eco ;;
    *) echo "gating-mutants: $name names no revision"; status=1; continue ;;
  esac
  claimed=no
  for kill in $KILLED; do
    if [ "$kill" = "$name" ]; then
      claimed=yes
    fi
  done

  # mutated copy of the revision's sources
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$tree/rtl" "$dir/rtl"
  files=$(sed -n '1s/^# files: //p' "$script")
  if [ -z "$files" ]; then
    echo "gating-mutants: $script has no files line"
    status=1
    continue
  fi
  for file in $files; do
    sed -i -f "$script" "$dir/rtl/$file"
    if cmp -s "$tree/rtl/$file" "$dir/rtl/$file"; then
      echo "gating-mutants: $script changes nothing in $file"
      status=1
      continue 2
    fi
  done

  # A kill is a bench failure with its message; a build failure or a run
  # that ends without a verdict fails this target
  start=$(date +%s)
  make --no-print-directory run TREE="$tree" RTL="$dir/rtl" BUILD="$dir/bench" REVISION="$revision" \
    > "$dir/make.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  log="$dir/bench.log"
  if grep -q '^GATING PASS' "$log" 2>/dev/null; then
    result=survived
  elif grep -q '^GATING FAIL' "$log" 2>/dev/null; then
    result=killed
  else
    echo "gating-mutants: $name gave no verdict, see $dir/make.log"
    status=1
    continue
  fi

  printf '%-24s %-4s claimed %-3s %-8s %3d s\n' "$name" "$revision" "$claimed" "$result" "$seconds"
  if [ "$result" = killed ]; then
    grep -m 1 '^GATING FAIL' "$log" | sed 's/^/    /'
  fi
  if [ "$claimed" = yes ] && [ "$result" != killed ]; then
    missed=$((missed + 1))
  fi
done

for kill in $KILLED; do
  if [ ! -f "mutants/$kill.sed" ]; then
    echo "gating-mutants: $kill is claimed but has no script"
    status=1
  fi
done

if [ "$missed" -gt 0 ] || [ "$status" -ne 0 ]; then
  echo "gating-mutants: FAIL, $missed claimed mutants survived"
  exit 1
fi
echo "gating-mutants: PASS, every claimed mutant killed"
