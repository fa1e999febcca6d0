#!/usr/bin/env bash
# Solver unit bench on each mutant of mutants/, a sed script applied to a copy
# of the base RTL. The first line of a script names the files it changes. The
# bench must fail with a solver_tb line that names a load on every mutant.
# Usage: run_mutants.sh TREE OUT, with JOBS mutants at a time (default 4)
set -euo pipefail
cd "$(dirname "$0")"

tree=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
jobs=${JOBS:-4}

# One set of vectors for every mutant
python3 gen_vectors.py fma "$out/fma_vectors.txt" --count 20000 --seed 1 > /dev/null
python3 gen_vectors.py solver "$out/solver_vectors.txt" --count 300 --seed 1 > /dev/null

# Writes the mutant's verdict to its folder; only a failure of the load
# checks is a kill, so a build failure does not count
run_mutant() {
  local script=$1
  local name
  local dir
  local files
  local fma=0
  name=$(basename "$script" .sed)
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$tree/rtl" "$dir/rtl"
  files=$(sed -n '1s/^# files: //p' "$script")
  if [ -z "$files" ]; then
    echo "solver-mutants: $script has no files line" > "$dir/verdict"
    return
  fi
  for file in $files; do
    sed -i -f "$script" "$dir/rtl/$file"
    if cmp -s "$tree/rtl/$file" "$dir/rtl/$file"; then
      echo "solver-mutants: $script changes nothing in $file" > "$dir/verdict"
      return
    fi
    case $file in
      rxd_fma.sv|rxd_pkg.sv) fma=1 ;;
    esac
  done

  # The multiply-add bench runs only where the mutant reaches its files
  if RTL="$dir/rtl" BUILD="$dir/bench" VECTORS="$out" THREADS=1 FMA_BENCH=$fma ./run.sh 4 > "$dir/run.log" 2>&1; then
    echo "solver-mutants: $name survives the bench" > "$dir/verdict"
  elif line=$(grep -m1 "^solver_tb: load .*expected" "$dir/run.log"); then
    echo "solver-mutants: $name killed: $line" > "$dir/verdict"
  else
    echo "solver-mutants: $name failed without a load's verdict, see $dir/run.log" > "$dir/verdict"
  fi
}

scripts=(mutants/*.sed)
for script in "${scripts[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_mutant "$script" &
done
wait

status=0
killed=0
for script in "${scripts[@]}"; do
  name=$(basename "$script" .sed)
  verdict=$(cat "$out/$name/verdict" 2> /dev/null || echo "solver-mutants: $name gave no verdict")
  echo "$verdict"
  case $verdict in
    *" killed: "*) killed=$((killed + 1)) ;;
    *) status=1 ;;
  esac
done
echo "solver-mutants: $killed of ${#scripts[@]} killed"
exit $status
