#!/bin/bash
# Four-state simulation: no control output is unknown after reset with receive and transmit disabled.
# The simulator command comes from SIMULATOR, else from the make include in tools/.
# Optional arguments: a build folder, or --design DESIGN_JSON [BUILD_FOLDER] for the RTL that a design names.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/design.json
default_out=$root/build/xprop
if [ "${1:-}" = "--design" ]; then
  [ $# -ge 2 ] || { echo "--design needs a design file"; exit 2; }
  design=$(realpath -m "$2")
  [ -f "$design" ] || { echo "missing $design"; exit 2; }
  default_out=$root/build/xprop_$(basename "$(dirname "$design")")
  shift 2
fi
cd "$root"
simulator=${SIMULATOR:-$(sed -n 's/^SIMULATOR *:\?= *//p' tools/tools.mk 2>/dev/null | head -1)}
if [ -z "$simulator" ]; then
  echo "no four-state simulator: set SIMULATOR or define it in tools/tools.mk"
  exit 2
fi
out=$(realpath -m "${1:-$default_out}")
mkdir -p "$out"

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$out/files.f"
top_file=$(grep '/mdm_slice\.sv$\|^mdm_slice\.sv$' "$out/files.f" | head -1)
[ -n "$top_file" ] || { echo "$design names no mdm_slice.sv"; exit 2; }
while read -r file; do
  [ -f "$file" ] || { echo "missing $file, named by $design"; exit 2; }
done < "$out/files.f"
lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' "$top_file" | head -1)

# the model of each macro that the design names
macro_models=$(python3 -c 'import json, sys; print(" ".join("sim/" + name + ".sv" for name in json.load(open(sys.argv[1]))["macros"]))' "$design")
[ -n "$macro_models" ] || { echo "$design names no macro"; exit 2; }
for file in $macro_models; do
  [ -f "$file" ] || { echo "missing $file, the model of a macro that $design names"; exit 2; }
done
printf '%s\n' tests/models/icg_cell.sv $macro_models tests/xprop/xprop_tb.sv >> "$out/files.f"

# the simulator starts a thread for every CPU it may use, so it is given JOB_THREADS of them
taskset -c "$(python3 tests/cpu_set.py)" $simulator -f "$out/files.f" --top xprop_tb -GLANES="$lanes" --timescale 1ns/1ps --seed 1 > "$out/run.log" 2>&1 || true
grep -m10 "^xprop:" "$out/run.log" || true
failed=$(grep -c "assertion failed" "$out/run.log" || true)
[ "$failed" -eq 0 ] || echo "$failed design assertion failures with unknown inputs, first: $(grep -m1 -A1 'assertion failed' "$out/run.log" | tail -1 | xargs)"
grep -q "^XPROP PASS" "$out/run.log" || { tail -5 "$out/run.log"; exit 1; }
echo "no unknown control output after reset"
