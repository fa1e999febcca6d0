#!/usr/bin/env bash
# Solver unit bench on each mutant of mutants/, a sed script applied to a copy
# of the base RTL. The first line of a script names the files it changes. The
# bench must fail with a solver_tb line that names a load on every mutant.
# Usage: run_mutants.sh TREE OUT
set -euo pipefail
cd "$(dirname "$0")"

tree=$1
out=$2
status=0
mkdir -p "$out"

for script in mutants/*.sed; do
  name=$(basename "$script" .sed)
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$tree/rtl" "$dir/rtl"
  files=$(sed -n '1s/^# files: //p' "$script")
  if [ -z "$files" ]; then
    echo "solver-mutants: $script has no files line"
    status=1
    continue
  fi
  for file in $files; do
    sed -i -f "$script" "$dir/rtl/$file"
    if cmp -s "$tree/rtl/$file" "$dir/rtl/$file"; then
      echo "solver-mutants: $script changes nothing in $file"
      status=1
      continue 2
    fi
  done

  # A kill is a bench failure on a load; a build failure does not count
  if RTL="$dir/rtl" BUILD="$dir/bench" ./run.sh 4 > "$dir/run.log" 2>&1; then
    echo "solver-mutants: $name survives the bench"
    status=1
  elif line=$(grep -m1 "^solver_tb: load .*expected" "$dir/run.log"); then
    echo "solver-mutants: $name killed: $line"
  else
    echo "solver-mutants: $name failed without a load's verdict, see $dir/run.log"
    status=1
  fi
done
exit $status
