#!/bin/bash
# Proof that sign-off's surviving demapper mutant changes no output: in g_dim[0] (the base and rev 3) or
# for dim 0 (the faster grade), the saturation of the bit 1 level of 16-QAM compares that level with 7 after
# inverting one bit of it (bit 0 in sign-off's draw). The demap lane with that one call changed is proved
# equal to the unchanged lane by Yosys's equivalence passes (equiv_simple, whose induction needs no model of
# the empty cell), with the clock gate cell empty on both sides.
# Arguments: [--bit N] [--grade fast] [RTL_FOLDER [BUILD_FOLDER]]. RTL_FOLDER holds demap_lane.sv, and
# clock_gate.sv unless --clock-gate FILE names it. With --bit 3 the change is not equivalent and the proof
# must fail. Exit status 1 means the lanes differ or the proof was not completed, 2 that it gave no result.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
bit=0
grade=base
clock_gate=
while [ $# -gt 0 ]; do
  case "$1" in
    --bit) bit=$2; shift 2 ;;
    --grade) grade=$2; shift 2 ;;
    --clock-gate) clock_gate=$2; shift 2 ;;
    *) break ;;
  esac
done
# the call whose comparison the mutant changes, and the condition that picks dimension 0
case "$grade" in
  base) call="saturate(square_bit1, 1'b0)" ;;
  fast) call="saturate(tree_square[dim][1], 1'b0)" ;;
  *) echo "unknown grade $grade"; exit 2 ;;
esac
rtl=$(realpath -m "${1:-$root/rtl}")
out=$(realpath -m "${2:-$root/build/demap_mutant_proof_bit$bit}")
clock_gate=$(realpath -m "${clock_gate:-$rtl/clock_gate.sv}")
for file in "$rtl/demap_lane.sv" "$clock_gate"; do
  [ -f "$file" ] || { echo "missing $file"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

# the mutant: a second saturation whose comparison with 7 sees the level with one bit inverted, called for
# the bit 1 level of dimension 0 only
python3 - "$rtl/demap_lane.sv" "$out/demap_lane_mutant.sv" "$bit" "$call" <<'PYTHON' || exit 2
import re
import sys

text = open(sys.argv[1]).read()
bit = int(sys.argv[3])
function = re.search(r'  function automatic logic \[3:0\] saturate\(.*?endfunction\n', text, re.S)
call = sys.argv[4]
compare = "if (level > 11'sd7)"
if not function or function.group(0).count(compare) != 1 or text.count(call) != 1:
    sys.exit('demap_lane.sv: the saturation function or its call %s is not where the mutant expects it' % call)
mutant = function.group(0).replace('saturate', 'saturate_mutant').replace(
    compare, "if ((level ^ 11'sd%d) > 11'sd7)" % (1 << bit))
text = text[:function.end()] + '\n' + mutant + text[function.end():]
text = text.replace(call, "(dim == 0 ? %s : %s)" % (call.replace('saturate', 'saturate_mutant', 1), call))
open(sys.argv[2], 'w').write(text)
PYTHON

cat > "$out/proof.ys" <<YOSYS
read_slang $root/tests/mutant_proof/icg_box.sv $clock_gate $rtl/demap_lane.sv --top demap_lane
hierarchy -top demap_lane
proc; flatten; opt_clean
rename demap_lane gold
design -stash gold
read_slang $root/tests/mutant_proof/icg_box.sv $clock_gate $out/demap_lane_mutant.sv --top demap_lane
hierarchy -top demap_lane
proc; flatten; opt_clean
rename demap_lane gate
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status -assert
YOSYS
status=0
yosys -p "script $out/proof.ys" > "$out/proof.log" 2>&1 || status=$?
summary=$(grep -E "Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$out/proof.log" | tail -1) || true
if [ -z "$summary" ]; then
  grep -m5 -i "error" "$out/proof.log" || tail -5 "$out/proof.log"
  echo "the proof gave no result, see $out/proof.log"
  exit 2
fi
echo "level bit $bit inverted in dimension 0's $call:$summary"
if [ "$status" -ne 0 ] || ! grep -q "Equivalence successfully proven" "$out/proof.log"; then
  echo "the mutant lane differs from the lane, or the proof was not completed"
  exit 1
fi
echo "the mutant lane equals the lane"
