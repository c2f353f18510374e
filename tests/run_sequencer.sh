#!/bin/bash
# The slot sequencer against the rotating one of release 1.0. Optional arguments: an RTL folder and a build folder,
# or --design DESIGN_JSON [BUILD_FOLDER] for the sequencer and clock gate that a design names.
# Exit status 1 means the test failed, 2 that it gave no result.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ "${1:-}" = "--design" ]; then
  [ $# -ge 2 ] || { echo "--design needs a design file"; exit 2; }
  design=$(realpath -m "$2")
  [ -f "$design" ] || { echo "missing $design"; exit 2; }
  cd "$root"
  pick() {
    python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/" + sys.argv[2])))' "$design" "$1" | head -1
  }
  sequencer=$(pick slot_sequencer.sv)
  gate=$(pick clock_gate.sv)
  [ -n "$sequencer" ] && [ -n "$gate" ] || { echo "$design names no slot_sequencer.sv or clock_gate.sv"; exit 2; }
  sequencer=$(realpath -m "$sequencer")
  gate=$(realpath -m "$gate")
  out=$(realpath -m "${3:-$root/build/sequencer_$(basename "$(dirname "$design")")}")
else
  rtl=$(realpath -m "${1:-$root/rtl}")
  sequencer=$rtl/slot_sequencer.sv
  gate=$rtl/clock_gate.sv
  out=$(realpath -m "${2:-$root/build/sequencer}")
fi
[ -f "$sequencer" ] || { echo "missing $sequencer"; exit 2; }
[ -f "$gate" ] || { echo "missing $gate"; exit 2; }
mkdir -p "$out"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -j "${JOB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module sequencer_tb -o sequencer --Mdir "$out/obj" \
  tests/models/icg_cell.sv "$gate" "$sequencer" tests/models/slot_sequencer_rotating.sv \
  tests/sequencer/sequencer_tb.sv > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
"$out/obj/sequencer" +verilator+seed+"${SEED:-1}" +cycles="${CYCLES:-200000}" > "$out/run.log" 2>&1 || true

grep -m40 "^sequencer mismatch:" "$out/run.log" || true
grep "^sequencer \(test\|onsets\):" "$out/run.log" || true
grep -m1 "^SEQUENCER \(PASS\|FAIL\)" "$out/run.log" || { echo "sequencer test gave no result, see $out/run.log"; exit 2; }
grep -q "^SEQUENCER PASS" "$out/run.log" || exit 1
