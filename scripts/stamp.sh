#!/bin/sh
# Writes the hash of the named files' contents, and of STAMP_SETTINGS, to STAMP,
# touching STAMP only when the hash changes.
# usage: scripts/stamp.sh STAMP FILE...
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$( {
  printf '%s\n' "${STAMP_SETTINGS:-}"
  for file in "$@"; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done
} | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "inputs of $(basename "$stamp") changed"
fi
