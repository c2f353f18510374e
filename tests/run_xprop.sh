#!/bin/bash
# Four-state simulation: no control output is unknown after reset with receive and transmit disabled.
# The simulator command comes from SIMULATOR, else from the make include in tools/.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
simulator=${SIMULATOR:-$(sed -n 's/^SIMULATOR *:\?= *//p' tools/tools.mk 2>/dev/null | head -1)}
if [ -z "$simulator" ]; then
  echo "no four-state simulator: set SIMULATOR or define it in tools/tools.mk"
  exit 2
fi
out=$(realpath -m "${1:-$root/build/xprop}")
mkdir -p "$out"

lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/mdm_slice.sv | head -1)
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.f"
printf '%s\n' tests/models/icg_cell.sv sim/fakeram7_128x64.sv tests/xprop/xprop_tb.sv >> "$out/files.f"
$simulator -f "$out/files.f" --top xprop_tb -GLANES="$lanes" --timescale 1ns/1ps --seed 1 > "$out/run.log" 2>&1 || true
grep -m10 "^xprop:" "$out/run.log" || true
failed=$(grep -c "assertion failed" "$out/run.log" || true)
[ "$failed" -eq 0 ] || echo "$failed design assertion failures with unknown inputs, first: $(grep -m1 -A1 'assertion failed' "$out/run.log" | tail -1 | xargs)"
grep -q "^XPROP PASS" "$out/run.log" || { tail -5 "$out/run.log"; exit 1; }
echo "no unknown control output after reset"
