#!/bin/bash
# Sample-to-bank-write latency of every LLR on the RTL. Optional arguments: an RTL folder and a build folder.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
out=$(realpath -m "${2:-$root/build/latency}")
mkdir -p "$out"
cd "$root"

lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' "$rtl/mdm_slice.sv" | head -1)
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl")
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module latency_tb -GLANES="$lanes" -o latency --Mdir "$out/obj" \
  tests/models/icg_cell.sv sim/fakeram7_128x64.sv $files model/mdm_model_pkg.sv tests/latency/latency_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }

"$out/obj/latency" > "$out/run.log" 2>&1 || true
grep -m20 "^latency test:" "$out/run.log" || true
grep "^worst latency" "$out/run.log" || { echo "latency test gave no result, see $out/run.log"; exit 1; }
grep -q "^LATENCY PASS" "$out/run.log"
