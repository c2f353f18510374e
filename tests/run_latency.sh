#!/bin/bash
# Sample-to-bank-write latency of every LLR on the RTL. Optional arguments: an RTL folder and a build folder.
# On a flat netlist: [--bad] --netlist NETLIST [BUILD_FOLDER], where --bad first ties a realign bank's write enable low.
# With --design DESIGN_JSON first, the RTL, the model and the bank macro are those that design names, as in
# --design fast/design.json [BUILD_FOLDER] or --design deep/design.json [--bad] --netlist NETLIST [BUILD_FOLDER].
# Exit status 1 means the test failed, 2 that it gave no result.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

design=
if [ "${1:-}" = "--design" ]; then
  [ $# -ge 2 ] || { echo "--design needs a design file"; exit 2; }
  design=$(realpath -m "$2")
  [ -f "$design" ] || { echo "missing $design"; exit 2; }
  shift 2
fi

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
netlist=
if [ "${1:-}" = "--netlist" ]; then
  [ $# -ge 2 ] || { echo "--netlist needs a netlist"; exit 2; }
  netlist=$(realpath -m "$2")
  [ -f "$netlist" ] || { echo "missing $netlist"; exit 2; }
  rtl=$root/rtl
  out=$(realpath -m "${3:-$root/build/latency_netlist}")
elif [ $bad = 1 ]; then
  echo "--bad needs --netlist"
  exit 2
elif [ -n "$design" ]; then
  rtl=
  out=$(realpath -m "${1:-$root/build/latency_$(basename "$(dirname "$design")")}")
else
  rtl=$(realpath "${1:-$root/rtl}")
  out=$(realpath -m "${2:-$root/build/latency}")
fi
mkdir -p "$out"
cd "$root"

# the RTL files and the model, from design.json with rtl/ replaced by the folder, or from the named design
model=model/mdm_model_pkg.sv
if [ -n "$design" ]; then
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  model=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["model"])' "$design")
  top_file=$(printf '%s\n' $files | grep '/mdm_slice\.sv$' | head -1)
  [ -n "$top_file" ] || { echo "$design names no mdm_slice.sv"; exit 2; }
  for file in $files $model; do
    [ -f "$file" ] || { echo "missing $file, named by $design"; exit 2; }
  done
else
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl")
  top_file=$rtl/mdm_slice.sv
fi

lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' "$top_file" | head -1)

# the bank macro that the design names, its model in sim/ and its address width
macro=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "${design:-design.json}")
[ "$(wc -w <<< "$macro")" -eq 1 ] || { echo "${design:-design.json} names not exactly one macro: $macro"; exit 2; }
macro_model=sim/$macro.sv
[ -f "$macro_model" ] || { echo "missing $macro_model, the model of $macro"; exit 2; }
address_msb=$(sed -n 's/.*input *logic *\[\([0-9]*\):0\] *addr_in.*/\1/p' "$macro_model" | head -1)
[ -n "$address_msb" ] || { echo "$macro_model has no addr_in"; exit 2; }
address_bits=$((address_msb + 1))

if [ -z "$netlist" ]; then
  verilator --binary --timing --timescale 1ns/1ps -j "${JOB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module latency_tb -GLANES="$lanes" -GADDRESS_BITS="$address_bits" -o latency --Mdir "$out/obj" \
    tests/models/icg_cell.sv "$macro_model" $files "$model" tests/latency/latency_tb.sv \
    > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
  "$out/obj/latency" > "$out/run.log" 2>&1 || true
else
  grep -Eq "^ *input \[$((16 * ${lanes:-0} - 1)):0\] rx_data;" "$netlist" ||
    { echo "rx_data of $netlist is not $lanes lanes wide"; exit 2; }

  # broken copy: one realign bank never writes
  if [ $bad = 1 ]; then
    out=$out/bad
    mkdir -p "$out"
    python3 tests/latency/tie_pins.py "$netlist" tests/cases/latency_write_tied_low.txt "$out/mdm_slice.v" || exit 2
    netlist=$out/mdm_slice.v
  fi

  # a probe for each realign macro of the netlist, by its group and bank
  { grep -o "^ *$macro \\\\u_realign\.g_group\[[0-9]\]\.g_bank\[[0-9]\]\.u_bank\.u_macro " "$netlist" || true; } |
    sed 's/^ *[^ ]* \(.*g_group\[\([0-9]\)\]\.g_bank\[\([0-9]\)\].*\) $/  `MACRO_PROBE(\2, \3, dut.\1 )/' > "$out/macro_probes.svh"
  probes=$(wc -l < "$out/macro_probes.svh")
  [ "$probes" -eq $((4 * (512 >> address_bits))) ] ||
    { echo "$netlist has $probes realign macros of $macro, expected $((4 * (512 >> address_bits)))"; exit 2; }

  python3 tests/scan/cell_models.py "$netlist" "$out/cells.v" --model "$macro" > "$out/cells.log" 2>&1 ||
    { cat "$out/cells.log"; exit 2; }
  printf '%s\n' "+incdir+$out" "$out/cells.v" "$root/$macro_model" "$netlist" "$(realpath "$model")" \
    "$root/tests/latency/latency_tb.sv" > "$out/files.f"

  # an empty SIMULATOR selects the Verilator build
  simulator=${SIMULATOR-$(sed -n 's/^SIMULATOR *:\?= *//p' tools/tools.mk 2>/dev/null | head -1)}
  if [ -n "$simulator" ]; then
    # the simulator starts a thread for every CPU it may use, so it is given JOB_THREADS of them
    cpus=$(python3 tests/cpu_set.py)
    taskset -c "$cpus" $simulator -f "$out/files.f" --top latency_tb --timescale 1ns/1ps --seed 1 \
      -GLANES="$lanes" -GADDRESS_BITS="$address_bits" -DNETLIST > "$out/run.log" 2>&1 || true
  else
    # unoptimized C++ builds in under two minutes against three, and still runs in seconds
    verilator --binary --timing --timescale 1ns/1ps -j "${JOB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-assign unique --x-initial unique --top-module latency_tb -GLANES="$lanes" -GADDRESS_BITS="$address_bits" -DNETLIST -o latency \
      --Mdir "$out/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -f "$out/files.f" \
      > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log"; exit 2; }
    "$out/obj/latency" +verilator+rand+reset+2 > "$out/run.log" 2>&1 || true
  fi
fi

grep -m20 "^latency test:" "$out/run.log" || true
grep "^worst latency" "$out/run.log" || { echo "latency test gave no result, see $out/run.log"; exit 2; }
grep -q "^LATENCY PASS" "$out/run.log"
