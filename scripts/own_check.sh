#!/bin/bash
# Runs one of the project's own checks. A failure passes only where signoff/pending
# lists the check's key (a key without a colon), so a listed miss stays visible.
set -uo pipefail
key=$1
shift
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  echo "own check $key: passed"
  exit 0
fi
if [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
  echo "own check $key: failed (exit $status), listed in signoff/pending: $(grep "^$key[[:space:]]" signoff/pending | head -1)"
  exit 0
fi
echo "own check $key: failed (exit $status)"
exit 1
