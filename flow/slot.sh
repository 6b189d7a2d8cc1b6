#!/usr/bin/env bash
# Run a command while holding one of COUNT slots, so that parallel make runs at most COUNT at once
#
# usage: slot.sh DIR COUNT -- COMMAND...
set -euo pipefail

dir=$1
count=$2
shift 2
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
  echo "slot.sh: usage: slot.sh DIR COUNT -- COMMAND..." >&2
  exit 2
fi
shift
mkdir -p "$dir"

while true; do
  for slot in $(seq 1 "$count"); do
    exec {lock}>"$dir/slot$slot"
    if flock -n "$lock"; then
      echo "slot.sh: slot $slot of $count taken for: $*"
      status=0
      "$@" || status=$?
      exit $status
    fi
    exec {lock}>&-
  done
  sleep 20
done
