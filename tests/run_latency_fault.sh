#!/bin/bash
# The latency test must fail on a copy of the RTL with two more capture stages.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
copy=$(realpath -m "$root/build/latency_fault")
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$copy/rtl"
patch -s -d "$copy" -p1 < "$root/tests/faults/latency_extra_stages.patch" || exit 2

if "$root/tests/run_latency.sh" "$copy/rtl" "$copy/build"; then
  echo "the latency test passed on the copy with extra stages"
  exit 1
fi
echo "the latency test failed on the copy with extra stages, as it must"
