#!/bin/bash
# The underrun crossing test must fail on each copy of config_sync with a fault of tests/faults/underrun_crossing_*.patch,
# and with the failure that the fault gives and none of the other two: a word torn by the Gray word's clear at the
# first clk edge after a core reset (direct), a word torn by the clear at the core reset (clear), a lag over three
# pclk cycles away from any core reset (late). Optional arguments: an RTL folder and a build folder. Exit status 1
# means a copy passed or failed otherwise, 2 that a run gave no result.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
copy=$(realpath -m "${2:-$root/build/underrun_crossing_fault}")
for name in config_sync.sv clock_gate.sv; do
  [ -f "$rtl/$name" ] || { echo "missing $rtl/$name"; exit 2; }
done

failed=0
missing=0
found=0
for patch_file in "$root"/tests/faults/underrun_crossing_*.patch; do
  [ -f "$patch_file" ] || continue
  found=1
  fault=$(basename "$patch_file" .patch)
  fault=${fault#underrun_crossing_}
  rm -rf "$copy/$fault"
  mkdir -p "$copy/$fault/rtl"
  cp "$rtl/config_sync.sv" "$rtl/clock_gate.sv" "$copy/$fault/rtl/" || exit 2
  patch -s "$copy/$fault/rtl/config_sync.sv" < "$patch_file" || { echo "$patch_file does not apply"; exit 2; }

  echo "fault $fault: $(head -1 "$patch_file")"
  "$root/tests/run_underrun_crossing.sh" "$copy/$fault/rtl" "$copy/$fault/build"
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "the underrun crossing test passed on the copy with fault $fault"
    failed=1
    continue
  elif [ "$status" -ne 1 ]; then
    echo "the underrun crossing test gave no result on the copy with fault $fault"
    missing=1
    continue
  fi

  # the failure that the fault must give, and the two it must not
  summary=$(grep -m1 "^underrun crossing test:" "$copy/$fault/build/run.log")
  at_clear=$(sed -n 's/.* mismatches (\([0-9]*\) torn at a clear,.*/\1/p' <<< "$summary")
  at_release=$(sed -n 's/.* \([0-9]*\) torn at a release,.*/\1/p' <<< "$summary")
  away=$(sed -n 's/.* \([0-9]*\) away from a core reset;.*/\1/p' <<< "$summary")
  [ -n "$at_clear" ] && [ -n "$at_release" ] && [ -n "$away" ] || { echo "no mismatch summary for fault $fault"; missing=1; continue; }
  case $fault in
    direct) count=$at_release; others=$((at_clear + away)); what="words torn at a release" ;;
    clear) count=$at_clear; others=$((at_release + away)); what="words torn at a clear" ;;
    late) count=$away; others=$((at_clear + at_release)); what="mismatches away from a core reset" ;;
    *) count=1; others=0; what="failures" ;;
  esac
  if [ "$count" -gt 0 ] && [ "$others" -eq 0 ]; then
    echo "the underrun crossing test failed on the copy with fault $fault with $count $what, as it must"
  elif [ "$count" -gt 0 ]; then
    echo "the underrun crossing test failed on the copy with fault $fault with $count $what, but also with $others of the other faults' kinds"
    failed=1
  else
    echo "the underrun crossing test failed on the copy with fault $fault, but with no $what"
    failed=1
  fi
done
[ "$found" -eq 1 ] || { echo "no tests/faults/underrun_crossing_*.patch"; exit 2; }
[ "$missing" -eq 0 ] || exit 2
[ "$failed" -eq 0 ] || exit 1
