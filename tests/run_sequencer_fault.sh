#!/bin/bash
# The sequencer test must fail on a copy of the RTL whose wrapping step reads one slot off.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
copy=$(realpath -m "$root/build/sequencer_fault")
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$copy/rtl"
patch -s -d "$copy" -p1 < "$root/tests/faults/sequencer_wrap.patch" || exit 2

"$root/tests/run_sequencer.sh" "$copy/rtl" "$copy/build"
status=$?
if [ "$status" -eq 0 ]; then
  echo "the sequencer test passed on the copy with the wrap fault"
  exit 1
fi
if [ "$status" -ne 1 ]; then
  echo "the sequencer test gave no result on the copy with the wrap fault"
  exit 2
fi
echo "the sequencer test failed on the copy with the wrap fault, as it must"
