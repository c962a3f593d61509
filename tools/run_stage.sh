#!/bin/sh
# usage: tools/run_stage.sh STAMP LOG -- INPUT.. -- COMMAND..
set -e
stamp=$1
log=$2
shift 2
[ "$1" = "--" ] && shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift
for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage $(basename "$stamp" .stamp): missing input $input" >&2
    exit 1
  fi
done
hash=$( { cat $inputs; echo "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $(basename "$stamp" .stamp): inputs unchanged, kept"
  exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$log")"
echo "stage $(basename "$stamp" .stamp): running, log $log"
if ! "$@" > "$log" 2>&1; then
  tail -30 "$log" >&2
  echo "stage $(basename "$stamp" .stamp): failed, see $log" >&2
  exit 1
fi
echo "$hash" > "$stamp"
