#!/bin/sh
set -eu

# stamp.sh STAMP FILE... [-- VALUE...]
# STAMP is rewritten only when the hash of the files and values changes, so make reruns a stage on
# content rather than on dates.

stamp=$1
shift
new=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    test -f "$1" || { echo "stamp: missing input $1" >&2; exit 1; }
    sha256sum "$1"
    shift
  done
  [ $# -gt 0 ] && shift
  for value in "$@"; do
    echo "value $value"
  done
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" >"$stamp"
fi
