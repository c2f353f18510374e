#!/bin/bash
# Scan shift test: every chain of the stitched or routed netlist repeats its own input after exactly its recorded length.
# Arguments: [--bad] [NETLIST [CHAIN_RECORD]]. With --bad the chains of a copy are broken first, and the test must fail.
# The SRAM macro is fakeram7_128x64, or SCAN_MODEL (fakeram_256x64 for the derivative), with its model in sim/.
# The simulator command comes from SIMULATOR, else from the make include in tools/, else Verilator builds the testbench.
# Results go to build/scan, or to SCAN_DIR. Exit status 1 means failed chains, 2 no result.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

macro=${SCAN_MODEL:-fakeram7_128x64}
[ -f "$root/sim/$macro.sv" ] || { echo "missing sim/$macro.sv, the model of $macro"; exit 2; }

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
netlist=$(realpath "${1:-$root/build/stitch/mdm_slice.v}")
record=$(realpath "${2:-$root/build/stitch/chains.txt}")
out=$(realpath -m "${SCAN_DIR:-$root/build/scan}")
cd "$root"
for file in "$netlist" "$record"; do
  [ -f "$file" ] || { echo "missing $file"; exit 2; }
done

start=$(date +%s)

# broken copy: two chains exchanged, one flop bypassed and one chain cut
if [ $bad = 1 ]; then
  out=$out/bad
  mkdir -p "$out"
  python3 tests/scan/break_chains.py "$netlist" "$out/mdm_slice.v" --swap 0 1 --skip 9 --cut 12
  netlist=$out/mdm_slice.v
fi
mkdir -p "$out"

python3 tests/scan/cell_models.py "$netlist" "$out/cells.v" --model "$macro"
python3 tests/scan/trace_chains.py "$netlist" "$record" "$out/chains.txt"
printf '%s\n' "$out/cells.v" "$root/sim/$macro.sv" "$netlist" "$root/tests/scan/scan_tb.sv" > "$out/files.f"

simulator=${SIMULATOR:-$(sed -n 's/^SIMULATOR *:\?= *//p' tools/tools.mk 2>/dev/null | head -1)}
if [ -n "$simulator" ]; then
  # the simulator starts a thread for every CPU it may use, so it is given JOB_THREADS of them
  taskset -c "$(python3 tests/cpu_set.py)" $simulator -f "$out/files.f" --top scan_tb --timescale 1ns/1ps --seed 1 "+chains=$out/chains.txt" > "$out/run.log" 2>&1 || true
else
  # the C++ is compiled without optimization, which more than halves its build and costs little in so short a run
  verilator --binary --timing --timescale 1ns/1ps -j "${JOB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique --top-module scan_tb -o scan --Mdir "$out/obj" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -f "$out/files.f" \
    > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
  "$out/obj/scan" "+chains=$out/chains.txt" +verilator+rand+reset+2 > "$out/run.log" 2>&1 || true
fi

grep "^chain [0-9]*: " "$out/run.log" || true
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -1) || true
if [ -z "$summary" ]; then
  tail -5 "$out/run.log"
  echo "the shift test gave no result, see $out/run.log"
  exit 2
fi
echo "shift test took $(( $(date +%s) - start )) s"
echo "$summary"
chains=$(grep -c "^chain [0-9]*: [0-9]* flops" "$record")
[ "$summary" = "$chains passed, 0 failed" ] || exit 1
