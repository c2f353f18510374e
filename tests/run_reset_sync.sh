#!/bin/bash
# The reset synchronizer's assertion and release against clk edges counted by the testbench.
# Optional arguments: an RTL folder and a build folder. Exit status 1 means the test failed, 2 that it gave no result.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
out=$(realpath -m "${2:-$root/build/reset_sync}")
[ -f "$rtl/reset_sync.sv" ] || { echo "missing $rtl/reset_sync.sv"; exit 2; }
mkdir -p "$out"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -j "${JOB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module reset_sync_tb -o reset_sync --Mdir "$out/obj" \
  "$rtl/reset_sync.sv" tests/reset_sync/reset_sync_tb.sv > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
"$out/obj/reset_sync" +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 +pulses="${PULSES:-400}" > "$out/run.log" 2>&1 || true

grep -m10 "^reset sync mismatch:" "$out/run.log" || true
grep "^reset sync test:" "$out/run.log" || true
grep -m1 "^RESET SYNC \(PASS\|FAIL\)" "$out/run.log" || { echo "reset sync test gave no result, see $out/run.log"; exit 2; }
grep -q "^RESET SYNC PASS" "$out/run.log" || exit 1
