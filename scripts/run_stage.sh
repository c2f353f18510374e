#!/bin/bash
# Runs one stage with its log and its run time in build/logs.
# usage: scripts/run_stage.sh LOGDIR NAME COMMAND...
set -euo pipefail
log_dir=$1
name=$2
shift 2
mkdir -p "$log_dir"
start=$(date +%s.%N)
status=0
"$@" > "$log_dir/$name.log" 2>&1 || status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)
printf '%s %.1f s, exit %d\n' "$name" "$seconds" "$status" | tee "$log_dir/$name.time"
if [ "$status" -ne 0 ]; then
  tail -n 20 "$log_dir/$name.log"
  exit "$status"
fi
