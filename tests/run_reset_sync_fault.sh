#!/bin/bash
# The reset synchronizer test must fail on a copy of the RTL whose first stage has no reset.
# Optional arguments: an RTL folder and a build folder.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
copy=$(realpath -m "${2:-$root/build/reset_sync_fault}")
[ -f "$rtl/reset_sync.sv" ] || { echo "missing $rtl/reset_sync.sv"; exit 2; }
rm -rf "$copy/rtl" "$copy/build"
mkdir -p "$copy/rtl"
cp "$rtl/reset_sync.sv" "$copy/rtl/reset_sync.sv"
patch -s -d "$copy" -p1 < "$root/tests/faults/reset_sync_stage1.patch" || exit 2

"$root/tests/run_reset_sync.sh" "$copy/rtl" "$copy/build"
status=$?
if [ "$status" -eq 0 ]; then
  echo "the reset synchronizer test passed on the copy with the stage 1 fault"
  exit 1
fi
if [ "$status" -ne 1 ]; then
  echo "the reset synchronizer test gave no result on the copy with the stage 1 fault"
  exit 2
fi
echo "the reset synchronizer test failed on the copy with the stage 1 fault, as it must"
