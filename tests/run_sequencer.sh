#!/bin/bash
# The slot sequencer against the rotating one of release 1.0. Optional arguments: an RTL folder and a build folder.
# Exit status 1 means the test failed, 2 that it gave no result.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
[ -f "$rtl/slot_sequencer.sv" ] || { echo "missing $rtl/slot_sequencer.sv"; exit 2; }
out=$(realpath -m "${2:-$root/build/sequencer}")
mkdir -p "$out"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sequencer_tb -o sequencer --Mdir "$out/obj" \
  tests/models/icg_cell.sv "$rtl/clock_gate.sv" "$rtl/slot_sequencer.sv" tests/models/slot_sequencer_rotating.sv \
  tests/sequencer/sequencer_tb.sv > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
"$out/obj/sequencer" +verilator+seed+"${SEED:-1}" +cycles="${CYCLES:-200000}" > "$out/run.log" 2>&1 || true

grep -m10 "^sequencer mismatch:" "$out/run.log" || true
grep "^sequencer test:" "$out/run.log" || true
grep -m1 "^SEQUENCER \(PASS\|FAIL\)" "$out/run.log" || { echo "sequencer test gave no result, see $out/run.log"; exit 2; }
grep -q "^SEQUENCER PASS" "$out/run.log" || exit 1
