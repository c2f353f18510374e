#!/bin/bash
# Checks of the reference model against rules stated in the specification.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/model_check}")
mkdir -p "$out"
cd "$root"
verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module model_check --Mdir "$out/obj" \
  model/mdm_model_pkg.sv tests/model/model_check.sv > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
"$out/obj/Vmodel_check" | grep -v "^- "
"$out/obj/Vmodel_check" | grep -q "^MODEL PASS"
