#!/bin/bash
# The underrun count's crossing into pclk, with each synchronizer's input through a random delay, against the count's
# history. Optional arguments: an RTL folder and a build folder. Exit status 1 means the test failed, 2 that it gave
# no result. STRESS=1 lets the count rise from the first clk edge after a core reset, which the slice cannot do (no
# underrun before the reload enables transmit); that run is not required to pass.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
out=$(realpath -m "${2:-$root/build/underrun_crossing}")
for name in config_sync.sv clock_gate.sv; do
  [ -f "$rtl/$name" ] || { echo "missing $rtl/$name"; exit 2; }
done
mkdir -p "$out"
cd "$root"

# the project's sync_cell is replaced by the model with the delayed input
verilator --binary --timing --timescale 1ns/1ps -j "${JOB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module underrun_crossing_tb -o underrun_crossing --Mdir "$out/obj" \
  tests/models/icg_cell.sv tests/models/sync_cell_skewed.sv "$rtl/clock_gate.sv" "$rtl/config_sync.sv" \
  tests/underrun_crossing/underrun_crossing_tb.sv > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
"$out/obj/underrun_crossing" +verilator+seed+"${SEED:-1}" +cycles="${CYCLES:-1500000}" +stress="${STRESS:-0}" > "$out/run.log" 2>&1 || true

grep -m10 "^underrun crossing \(mismatch\|freeze\|count\):" "$out/run.log" || true
grep "^underrun crossing \(stress\|test\|lag\):" "$out/run.log" || true
grep -m1 "^UNDERRUN CROSSING \(PASS\|FAIL\)" "$out/run.log" || { echo "underrun crossing test gave no result, see $out/run.log"; exit 2; }
grep -q "^UNDERRUN CROSSING PASS" "$out/run.log" || exit 1
