#!/bin/sh
# Proves the stitched netlist equal to the RTL in functional mode.
# usage: tools/eqcheck.sh NETLIST STAGES WORK RTL...
set -eu
netlist=$1
stages=$2
work=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
libs=$(tclsh scripts/libraries.tcl SS)

lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done
gatesyn ref --top mdm_slice $lib_words --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" "$@"
python3 scripts/remove_ports.py "$netlist" "$work/in/netlist.v" --port scan_out
cp -r "$stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'mdm_slice'"
  echo "verilog_design2_top: 'mdm_slice'"
  printf "liberty_files: ["
  separator=""
  for lib in $libs; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${JOB_THREADS:-4}"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
