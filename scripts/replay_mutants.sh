#!/usr/bin/env bash
# Hand-drawn mutants of the replay logic against the project's checks
#
# Usage: scripts/replay_mutants.sh [NAME ...]   (default: every replay_*.patch)
#
# Each patch of tests/cases/mutants/ goes on a copy of the work tree, and the
# checks run cheapest first until one fails. Simulations go two at a time on
# two threads each. One line a mutant is added to RESULTS.
set -u
cd "$(dirname "$0")/.."
root=$PWD
out=${MUTANT_DIR:-$root/build/replay-mutants}
results=${RESULTS:-$out/results.txt}
mkdir -p "$out"

if [ $# -eq 0 ]; then
  set -- $(ls tests/cases/mutants/replay_*.patch | xargs -n 1 basename | sed 's/\.patch$//')
fi

first_failure() {
  grep -h -m 1 -E 'BENCH FAIL at|BENCH FAIL|%Error|Error:|\$error|error:' "$@" 2>/dev/null | head -1 | cut -c1-220
}

# A check prints its kill message and returns 1, or returns 0.
check_array() {
  if ! grep -q -E '^\+\+\+ rtl/(jd_rot_cell|jd_array|jd_pkg)\.sv' "$patch"; then
    return 0
  fi
  if ! make -s -C tests/unit/array run BUILD=$work/build/unit/array JOBS=2 > $work/array.log 2>&1; then
    echo "array unit bench: $(first_failure $work/build/unit/array/cells*/run-1.log $work/array.log)"
    return 1
  fi
}

check_late() {
  make -s late-drop SIM_THREADS=2 > $work/late_drop.log 2>&1 &
  local drop=$!
  make -s late-response SIM_THREADS=2 > $work/late_response.log 2>&1
  local late=$?
  wait $drop
  local status=$?
  if [ $status -ne 0 ]; then
    echo "late-drop: $(grep -m 1 '^late-drop' $work/late_drop.log | cut -c1-220)"
    return 1
  fi
  if [ $late -ne 0 ]; then
    echo "late-response: $(grep -m 1 'expected' $work/late_response.log | cut -c1-220)"
    return 1
  fi
}

# $1 is the make target, $2 the log folder variable, then the runs in pairs
check_pairs() {
  local target=$1 folder=$2
  shift 2
  while [ $# -gt 0 ]; do
    local runs=("$1" "${2:-}")
    local pids=()
    for run in "${runs[@]}"; do
      [ -z "$run" ] && continue
      make -s $target BENCH_RUNS=$run $folder=$work/build/$target-$run SIM_THREADS=2 > $work/$target-$run.log 2>&1 &
      pids+=($!)
    done
    local failed=""
    for index in "${!pids[@]}"; do
      wait ${pids[$index]} || failed="$failed ${runs[$index]}"
    done
    for run in $failed; do
      echo "$target $run: $(first_failure $work/build/$target-$run/*$run.log $work/build/$target-$run/good/$run.log $work/$target-$run.log)"
      return 1
    done
    shift 2 || shift $#
  done
}

check_limits() {
  make -s replay-limits > $work/replay_limits.log 2>&1
  local line
  line=$(grep ': expected ' $work/replay_limits.log | grep -v 'does not apply' | head -1)
  if [ -n "$line" ]; then
    echo "$line" | cut -c1-220
    return 1
  fi
  if grep -q 'does not apply' $work/replay_limits.log; then
    echo "note: $(grep -c 'does not apply' $work/replay_limits.log) replay-limits lines with a patch of their own did not apply" >&2
  fi
}

# The model reads only the package.
check_model() {
  if ! grep -q -E '^\+\+\+ rtl/jd_pkg\.sv' "$patch"; then
    return 0
  fi
  if ! /usr/bin/python3 -m pytest -q -p no:cacheprovider model tests > $work/model.log 2>&1; then
    echo "model tests: $(grep -m 1 -E '^FAILED' $work/model.log)"
    return 1
  fi
}

bench_runs=$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

for name in "$@"; do
  patch=$root/tests/cases/mutants/$name.patch
  work=$out/$name
  rm -rf "$work" && mkdir -p "$work/src" "$work/build"
  tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$work/src" -xf -
  ln -s "$work/build" "$work/src/build"
  if ! patch -s -p0 -d "$work/src" < "$patch"; then
    echo "$name|patch does not apply|" | tee -a "$results"
    continue
  fi

  start=$(date +%s)
  verdict="survived"
  message=""
  cd "$work/src"
  for check in array late "pairs bench-sim BENCH_SIM_DIR $bench_runs" "pairs follow-check FOLLOW_DIR $bench_runs" limits model; do
    words=($check)
    if message=$(check_${words[0]} "${words[@]:1}"); then
      continue
    fi
    verdict="killed"
    break
  done
  cd "$root"
  echo "$name|$verdict|$message|$(( $(date +%s) - start )) s" | tee -a "$results"
  rm -rf "$work/src"
done
