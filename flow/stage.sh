#!/usr/bin/env bash
# Run a flow stage only when the content of its inputs has changed
#
# usage: stage.sh STAMP 'SETTINGS' INPUT... -- COMMAND...
#
# The stamp holds a SHA-256 over the settings string and each input's path and content,
# in the order given. A missing input is an error. The stamp is written only after the
# command succeeds, so a failed stage runs again next time. With STAGE_RESTAMP=1 the
# stamp is written without running the command: use it only after an edit that the
# stage's result does not depend on, and say so in the run record.
set -euo pipefail

stamp=$1
settings=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

digest() {
  printf '%s\n' "$settings"
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "stage.sh: input $input is missing" >&2
      return 1
    fi
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
}

listing=$(digest)
hash=$(printf '%s' "$listing" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage.sh: $(basename "$stamp") is up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
if [ "${STAGE_RESTAMP:-0}" = 1 ]; then
  echo "stage.sh: $(basename "$stamp") restamped without running"
else
  "$@"
fi
printf '%s\n' "$hash" > "$stamp"
printf '%s\n' "$listing" > "$stamp.inputs"
echo "stage.sh: $(basename "$stamp") done in $(( $(date +%s) - start )) s"
