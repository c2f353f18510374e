#!/bin/bash
# The latency test must fail on a copy of the RTL with two more pipeline stages, by default at the sample capture.
# With --design DESIGN_JSON --patch PATCH [BUILD_FOLDER], the copy holds the files that the design names, with that
# patch applied at the project's root, and the latency test runs on a design file that names the copy.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=
patch_file=$root/tests/faults/latency_extra_stages.patch
if [ "${1:-}" = "--design" ]; then
  [ $# -ge 4 ] && [ "$3" = "--patch" ] || { echo "--design needs a design file and --patch a patch"; exit 2; }
  design=$(realpath -m "$2")
  patch_file=$(realpath -m "$4")
  [ -f "$design" ] || { echo "missing $design"; exit 2; }
  [ -f "$patch_file" ] || { echo "missing $patch_file"; exit 2; }
  copy=$(realpath -m "${5:-$root/build/latency_fault_$(basename "$(dirname "$design")")}")
else
  copy=$(realpath -m "$root/build/latency_fault")
fi
rm -rf "$copy"
mkdir -p "$copy"

if [ -n "$design" ]; then
  # the design's files at their own paths under the copy, and a design file that names them there
  (cd "$root" && python3 - "$design" "$copy" <<'EOF'
import json
import os
import shutil
import sys

design = json.load(open(sys.argv[1]))
copy = sys.argv[2]
for name in design['files']:
    os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
    shutil.copy(name, os.path.join(copy, name))
design['files'] = [os.path.join(copy, name) for name in design['files']]
with open(os.path.join(copy, 'design.json'), 'w') as out:
    json.dump(design, out, indent=2)
EOF
  ) || exit 2
  patch -s -d "$copy" -p1 < "$patch_file" || exit 2
  "$root/tests/run_latency.sh" --design "$copy/design.json" "$copy/build"
else
  cp -r "$root/rtl" "$copy/rtl"
  patch -s -d "$copy" -p1 < "$patch_file" || exit 2
  "$root/tests/run_latency.sh" "$copy/rtl" "$copy/build"
fi
status=$?

if [ "$status" -eq 0 ]; then
  echo "the latency test passed on the copy with extra stages"
  exit 1
fi
if [ "$status" -ne 1 ]; then
  echo "the latency test gave no result on the copy with extra stages"
  exit 2
fi
echo "the latency test failed on the copy with extra stages, as it must"
