#!/bin/bash
# Checks of the reference model against rules stated in the specification.
# Optional arguments: a build folder, or --design DESIGN_JSON [BUILD_FOLDER] for the model that a design names.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
model=model/mdm_model_pkg.sv
default_out=$root/build/model_check
if [ "${1:-}" = "--design" ]; then
  [ $# -ge 2 ] || { echo "--design needs a design file"; exit 2; }
  design=$(realpath -m "$2")
  [ -f "$design" ] || { echo "missing $design"; exit 2; }
  model=$(cd "$root" && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["model"])' "$design")
  default_out=$root/build/model_check_$(basename "$(dirname "$design")")
  shift 2
fi
out=$(realpath -m "${1:-$default_out}")
mkdir -p "$out"
cd "$root"
[ -f "$model" ] || { echo "missing $model"; exit 2; }
verilator --binary -j "${JOB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module model_check --Mdir "$out/obj" \
  "$model" tests/model/model_check.sv > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
"$out/obj/Vmodel_check" | grep -v "^- "
"$out/obj/Vmodel_check" | grep -q "^MODEL PASS"
