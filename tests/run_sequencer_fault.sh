#!/bin/bash
# The sequencer test must fail on each fault of the transmit sequencer's adoption: a copy whose held step at slot 0
# keeps its pattern, and a copy whose step past slot 127 takes the new pattern. Optional argument: a build folder.
# With --design DESIGN_JSON [BUILD_FOLDER], the copies hold the sequencer and clock gate that the design names, and a
# sequencer of the faster grade (fast/) takes the faster grade's patches. Exit status 1 means a copy passed, 2 that
# a run gave no result.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=
if [ "${1:-}" = "--design" ]; then
  [ $# -ge 2 ] || { echo "--design needs a design file"; exit 2; }
  design=$(realpath -m "$2")
  [ -f "$design" ] || { echo "missing $design"; exit 2; }
  copy=$(realpath -m "${3:-$root/build/sequencer_fault_$(basename "$(dirname "$design")")}")
else
  copy=$(realpath -m "${1:-$root/build/sequencer_fault}")
fi

# sources of the copies
if [ -n "$design" ]; then
  pick() {
    (cd "$root" && python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/" + sys.argv[2])))' "$design" "$1" | head -1)
  }
  sequencer=$(pick slot_sequencer.sv)
  gate=$(pick clock_gate.sv)
  [ -n "$sequencer" ] && [ -n "$gate" ] || { echo "$design names no slot_sequencer.sv or clock_gate.sv"; exit 2; }
  sequencer=$(realpath -m "$root/$sequencer")
  gate=$(realpath -m "$root/$gate")
else
  sequencer=$root/rtl/slot_sequencer.sv
  gate=$root/rtl/clock_gate.sv
fi
case $sequencer in
  "$root"/fast/*) family=fast_sequencer ;;
  *) family=sequencer ;;
esac

failed=0
missing=0
for fault in held_step unaligned_wrap restart_load; do
  patch_file=$root/tests/faults/${family}_$fault.patch
  [ -f "$patch_file" ] || { echo "missing $patch_file"; exit 2; }
  rm -rf "$copy/$fault"
  mkdir -p "$copy/$fault/rtl"
  cp "$sequencer" "$copy/$fault/rtl/slot_sequencer.sv" && cp "$gate" "$copy/$fault/rtl/clock_gate.sv" || exit 2
  patch -s "$copy/$fault/rtl/slot_sequencer.sv" < "$patch_file" || { echo "$patch_file does not apply"; exit 2; }

  echo "fault $(basename "$patch_file" .patch): $(head -1 "$patch_file")"
  "$root/tests/run_sequencer.sh" "$copy/$fault/rtl" "$copy/$fault/build"
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "the sequencer test passed on the copy with fault $fault"
    failed=1
  elif [ "$status" -ne 1 ]; then
    echo "the sequencer test gave no result on the copy with fault $fault"
    missing=1
  else
    echo "the sequencer test failed on the copy with fault $fault, as it must"
  fi
done
[ "$missing" -eq 0 ] || exit 2
[ "$failed" -eq 0 ] || exit 1
