#!/usr/bin/env bash
# Replay of one pass's change list, compared with the pass's output
#
# usage: alnasl_replay.sh NAME START CHANGES REFERENCE OUT
#
# Writes OUT/NAME.odb, OUT/NAME_replay.log and OUT/NAME_compare.log, adds a line to OUT/summary.txt
# and exits non-zero unless the replayed database equals REFERENCE.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
name=${1:?usage: alnasl_replay.sh NAME START CHANGES REFERENCE OUT}
start_odb=${2:?}
changes=${3:?}
reference=${4:?}
out=${5:?}
summary=$out/summary.txt
mkdir -p "$out"

note() {
  printf '%-6s %s\n' "$name" "$*" | tee -a "$summary"
}

for input in "$start_odb" "$changes" "$reference"; do
  if [ ! -f "$input" ]; then
    note "not run: $input is missing"
    exit 1
  fi
done
edits=$(grep -c '^alnasl::' "$changes")

# replay
begin=$SECONDS
if ! REPLAY_START=$start_odb REPLAY_CHANGES=$changes REPLAY_ODB=$out/$name.odb \
     openroad -exit -no_init -no_splash -threads 4 "$root/flow/alnasl_replay.tcl" > "$out/${name}_replay.log" 2>&1; then
  note "replay failed after $((SECONDS - begin)) s: $(tail -1 "$out/${name}_replay.log")"
  exit 1
fi
replay_s=$((SECONDS - begin))

# comparison
begin=$SECONDS
COMPARE_REPLAYED=$out/$name.odb COMPARE_REFERENCE=$reference \
  openroad -exit -no_init -no_splash -threads 4 "$root/tools/compare_db.tcl" > "$out/${name}_compare.log" 2>&1
status=$?
compare_s=$((SECONDS - begin))
result=$(sed -n 's/^compare_db: result: //p' "$out/${name}_compare.log")
if [ $status -eq 0 ] && [[ $result == equal* ]]; then
  note "equal: $edits edits, replay $replay_s s, comparison $compare_s s"
  exit 0
fi
[ $status -eq 1 ] || result="not compared (exit $status)"
note "${result:-no result}: $edits edits, replay $replay_s s, comparison $compare_s s, see ${name}_compare.log"
exit 1
