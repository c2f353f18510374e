#!/bin/bash
# The testbench's close run with the design's assertions live, on the RTL that a design names, with counts of the
# bank sharing that the realign buffer's no_write_to_busy_half assertion guards. The same run must then fail on that
# assertion in a copy whose alignment does not wait for the fill half (tests/faults/align_busy_half.patch).
# Arguments: --design DESIGN_JSON [BUILD_FOLDER]. Exit status 1 means the test failed, 2 that it gave no result.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
[ "${1:-}" = "--design" ] && [ $# -ge 2 ] || { echo "usage: $0 --design DESIGN_JSON [BUILD_FOLDER]"; exit 2; }
design=$(realpath -m "$2")
[ -f "$design" ] || { echo "missing $design"; exit 2; }
out=$(realpath -m "${3:-$root/build/busy_half_$(basename "$(dirname "$design")")}")
rm -rf "$out"
mkdir -p "$out"
cd "$root"

# the design's RTL, bench, macro models and first clock
python3 - "$design" "$out" <<'EOF' || exit 2
import json
import os
import sys

design = json.load(open(sys.argv[1]))
out = sys.argv[2]
models = ['sim/' + name + '.sv' for name in design['macros']]
for name in design['files'] + design['bench']['files'] + models:
    if not os.path.isfile(name):
        sys.exit(f'missing {name}, named by {sys.argv[1]}')
with open(os.path.join(out, 'rtl.f'), 'w') as files:
    files.write('\n'.join(design['files']) + '\n')
with open(os.path.join(out, 'bench.f'), 'w') as files:
    files.write('\n'.join(['tests/models/icg_cell.sv'] + models + design['bench']['files']) + '\n')
with open(os.path.join(out, 'bench.txt'), 'w') as bench:
    bench.write(f"{design['bench']['top']} {design['clocks'][0]['period_ns']}\n")
EOF
read -r top period < "$out/bench.txt"
control=$(grep '/rx_control\.sv$' "$out/rtl.f" | head -1)
[ -n "$control" ] || { echo "$design names no rx_control.sv"; exit 2; }

# The close run of one set of RTL files, with assertions on. The run goes on past failed assertions, so that
# every assertion that fails in the first failing cycle is listed. The unoptimized C++ builds in a fraction of
# the time, and the run still takes well under a second.
close_run() {
  local name=$1
  local rtl=$2
  verilator --binary --timing --assert --timescale 1ns/1ps -j "${JOB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module "$top" -o bench --Mdir "$out/$name/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -f "$rtl" -f "$out/bench.f" tests/busy_half/busy_half_monitor.sv > "$out/$name/build.log" 2>&1 ||
    { grep -m5 "%Error" "$out/$name/build.log"; return 2; }
  "$out/$name/obj/bench" +test=close +period_ns="$period" +verilator+error+limit+100 > "$out/$name/run.log" 2>&1 || true
}

mkdir -p "$out/clean" "$out/fault"
close_run clean "$out/rtl.f" || exit 2
grep "^busy half:" "$out/clean/run.log" || { tail -5 "$out/clean/run.log"; echo "no counts, see $out/clean/run.log"; exit 2; }
status=0
if [ "$(grep -v '^- ' "$out/clean/run.log" | grep -v '^busy half:' | tail -1)" != "BENCH PASS" ] ||
   grep -q "BENCH FAIL\|Assertion failed\|%Error" "$out/clean/run.log"; then
  grep -m5 "BENCH FAIL\|Assertion failed\|%Error\|^FAIL\|fail" "$out/clean/run.log"
  echo "the close run failed on the design"
  status=1
fi

# the case must be reached: a disable close while the other half drains, and a marker held back for it
closes=$(sed -n 's/^busy half: disable closes [0-9]*, of them while the other half drains \([0-9]*\)$/\1/p' "$out/clean/run.log")
held=$(sed -n 's/^busy half: markers held back only because the fill half was busy: \([0-9]*\)$/\1/p' "$out/clean/run.log")
[ -n "$closes" ] && [ -n "$held" ] || { echo "unreadable counts in $out/clean/run.log"; exit 2; }
if [ "$closes" -eq 0 ] || [ "$held" -eq 0 ]; then
  echo "the close run never closed a half by a disable during a drain with a marker held back for it"
  status=1
fi

# the copy without the wait for the fill half
mkdir -p "$out/fault/rtl"
cp "$control" "$out/fault/rtl/rx_control.sv"
if ! patch -s -N "$out/fault/rtl/rx_control.sv" < tests/faults/align_busy_half.patch > "$out/fault/patch.log" 2>&1; then
  echo "tests/faults/align_busy_half.patch does not apply to $control"
  [ "$status" -ne 0 ] && exit "$status"
  exit 2
fi
sed "s|^$control\$|$out/fault/rtl/rx_control.sv|" "$out/rtl.f" > "$out/fault/rtl.f"
close_run fault "$out/fault/rtl.f" || exit 2
first_time=$(sed -n 's/^\(\[[0-9]*\]\) .*Assertion failed.*/\1/p' "$out/fault/run.log" | head -1)
caught=$(grep -F "$first_time " "$out/fault/run.log" | grep -m1 "Assertion failed.*no_write_to_busy_half")
if [ -z "$first_time" ] || [ -z "$caught" ]; then
  grep -m5 "Assertion failed\|BENCH" "$out/fault/run.log"
  echo "the close run did not fail on no_write_to_busy_half in the copy without the wait for the fill half"
  status=1
else
  echo "copy without the wait for the fill half: $(grep -c "Assertion failed.*no_write_to_busy_half" "$out/fault/run.log") failures of no_write_to_busy_half, the first: $caught"
  grep -m1 "BENCH FAIL" "$out/fault/run.log" || true
fi

[ "$status" -eq 0 ] && echo "close run passed with the assertion live, and failed on it without the wait"
exit "$status"
