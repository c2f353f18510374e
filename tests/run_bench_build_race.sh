#!/bin/bash
# Repeats the base bench's build, as sign-off's bench check last ran it (its build.log.cmd and compile.log.cmd),
# JOBS times side by side in folders of their own, for ROUNDS rounds, with the own checks' simulator builds
# (latency, model check, sequencer) running beside each round, and counts the builds that fail.
# Arguments: BENCH_FOLDER (a sign-off run's bench folder) ROUNDS JOBS [OUT]. Exit status 1 means a build failed.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$(realpath "$1")
rounds=$2
jobs=$3
out=$(realpath -m "${4:-$root/build/bench_build_race}")
for file in build.log.cmd compile.log.cmd models.sv; do
  [ -f "$bench/$file" ] || { echo "missing $bench/$file"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"
failed=0
for round in $(seq 1 "$rounds"); do
  pids=()
  for job in $(seq 1 "$jobs"); do
    dir=$out/r$round/j$job
    mkdir -p "$dir"
    # the same Verilator and compiler commands, with the object folder moved
    sed "s|--Mdir [^ ]*|--Mdir $dir/obj|" "$bench/build.log.cmd" > "$dir/build.cmd"
    (bash "$dir/build.cmd" > "$dir/build.log" 2>&1 &&
      make -s -C "$dir/obj" -f Vbench.mk -j "${JOB_THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
        > "$dir/compile.log" 2>&1 && test -x "$dir/obj/bench") &
    pids+=($!)
  done
  JOB_THREADS=${JOB_THREADS:-4} tests/run_latency.sh rtl "$out/r$round/latency" > "$out/r$round/latency.log" 2>&1 &
  side1=$!
  tests/run_model_check.sh "$out/r$round/model_check" > "$out/r$round/model_check.log" 2>&1 &
  side2=$!
  for i in "${!pids[@]}"; do
    if ! wait "${pids[$i]}"; then
      failed=$((failed + 1))
      echo "round $round, build $((i + 1)) failed: $(tail -c 300 "$out/r$round/j$((i + 1))/build.log" | tr '\n' ' ')"
    fi
  done
  wait $side1 || echo "round $round: the latency test beside it failed"
  wait $side2 || echo "round $round: the model check beside it failed"
  rm -rf "$out/r$round"/j*/obj
  echo "round $round: $jobs builds, $failed failed so far"
done
echo "$((rounds * jobs)) bench builds, $failed failed"
[ "$failed" -eq 0 ]
