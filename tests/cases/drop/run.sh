#!/usr/bin/env bash
# The netlist drop on the small placed cases: run.sh [-work DIR] [-planner PATH] [-jobs N]
# Fresh pass 1 of each case, previous chains made from it, then both passes with -previous, the
# bad -previous inputs, the chain trace and hand edits by flop names. Ends with "N passed, N failed"
# over every check.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
here=$root/tests/cases/drop
small=$root/tests/cases/small
work=$root/build/drop
planner=$root/build/planner/alnasl-plan
jobs=3
cores=${NUM_CORES:-4}
while [ $# -gt 0 ]; do
  case $1 in
    -work) work=$2; shift 2 ;;
    -planner) planner=$2; shift 2 ;;
    -jobs) jobs=$2; shift 2 ;;
    *) echo "run.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
: "${FLOW_HOME:?run.sh: FLOW_HOME is not set}"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
results=$work/results
mkdir -p "$results"
[ -x "$planner" ] && planner=$(cd "$(dirname "$planner")" && pwd)/$(basename "$planner")
start=$(date +%s)

# A check that cannot run fails: a missing tool, planner or build is a failure, never a skip.
for tool in openroad tclsh make sha256sum; do
  command -v $tool >/dev/null || { echo "FAIL setup: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
[ -x "$planner" ] || { echo "FAIL setup: no planner at $planner"; echo "0 passed, 1 failed"; exit 1; }
"$small/build.sh" place plain mixed > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"; echo "FAIL setup: the small cases did not build"; echo "0 passed, 1 failed"; exit 1; }

pass() { echo "PASS $1" >> "$results/$2"; }
fail() { echo "FAIL $1" >> "$results/$2"; }

# The chain spec SPEC of CASE: a spec of this folder, or one of the small case's own
spec_file() {
  if [ -f "$here/$2.tcl" ]; then echo "$here/$2.tcl"; else echo "$small/$1/$2.tcl"; fi
}

# Runs SCRIPT in OpenROAD, its output in LOG, with a time limit
session() {
  (cd "$root" && timeout 900 openroad -exit -no_init -no_splash "$1") > "$2" 2>&1
}

# pass1 DIR CASE SPEC ODB_IN ODB_OUT [PREVIOUS]: the tool's pass 1 on a small case
pass1() {
  local dir=$1 case=$2 spec=$3 odb_in=$4 odb_out=$5 previous=${6:-}
  mkdir -p "$dir"
  cat > "$dir/pass1.tcl" <<TCL
set ::small_case_odb $odb_in
source $root/build/small/$case/load.tcl
source $root/tcl/alnasl/alnasl.tcl
alnasl_scan -spec $(spec_file $case $spec) -pass 1 -out $dir/pass1 -planner $planner -odb $odb_out \
  ${previous:+-previous $previous}
TCL
  session "$dir/pass1.tcl" "$dir/pass1.log"
}

# Fresh pass 1, the start of every drop case
fresh() {
  local case=$1 spec=$2 dir=$work/fresh_$1_$2
  if pass1 "$dir" "$case" "$spec" "$root/build/small/$case/3_place.odb" "$dir/pass1.odb" &&
     [ -s "$dir/pass1/scan.def" ]; then
    pass "fresh pass 1 of $case with $spec" "fresh_${case}_$spec"
  else
    fail "fresh pass 1 of $case with $spec: see $dir/pass1.log" "fresh_${case}_$spec"
  fi
}

# previous NAME CASE SPEC: the previous chains of a drop case from its fresh pass
previous() {
  local name=$1 case=$2 spec=$3
  tclsh "$here/previous.tcl" "$name" "$work/fresh_${case}_$spec/pass1" "$work/previous/$name.def" \
    "$work/previous/$name.notes" > "$work/previous/$name.log" 2>&1 || {
    fail "previous chains of $name: $(tail -1 "$work/previous/$name.log")" "previous_$name"; return 1; }
}

# checks NAME TAG ARGS...: check.tcl's verdicts into the results of TAG
checks() {
  local tag=$1
  shift
  tclsh "$here/check.tcl" "$@" > "$work/$tag.check.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$work/$tag.check.log" | sed "s|^\(PASS\|FAIL\) |\1 $tag: |" >> "$results/$tag"
  grep -q '^FAIL ' "$work/$tag.check.log" && sed -n '/^FAIL /,/^PASS /p' "$work/$tag.check.log" | grep '^  ' | head -20 >> "$results/$tag.detail"
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$work/$tag.check.log"; then
    fail "$tag: check.tcl stopped: $(tail -1 "$work/$tag.check.log")" "$tag"
  fi
}

# Pass 1 with previous chains, and its checks
drop_pass1() {
  local name=$1 case=$2 spec=$3 dir=$work/$1
  if pass1 "$dir" "$case" "$spec" "$root/build/small/$case/3_place.odb" "$dir/pass1.odb" "$work/previous/$name.def"; then
    pass "$name: pass 1 with -previous" "$name"
    checks "$name" pass1 "$work/previous/$name.notes" "$dir/pass1"
  else
    fail "$name: pass 1 with -previous stopped: $(grep -m1 'alnasl-scan:.*' "$dir/pass1.log" | tail -1)" "$name"
  fi
}

# Both passes with previous chains, the tree between them, then the checks, the shift checker with
# the chain report, and a trace of the result
drop_full() {
  local name=$1 case=$2 spec=$3 clocks=$4 chains=$5 dir=$work/$1
  local base=$dir/orfs/results/asap7/$case/base previous=$work/previous/$name.def
  mkdir -p "$base"
  (
    flock 9
    cp "$root/build/small/$case/orfs/results/asap7/$case/base/"* "$base/"
  ) 9>"$root/build/small/$case.lock"
  if ! pass1 "$dir" "$case" "$spec" "$root/build/small/$case/3_place.odb" "$base/3_place.odb" "$previous"; then
    fail "$name: pass 1 with -previous stopped: $(grep -m1 'alnasl-scan:.*' "$dir/pass1.log" | tail -1)" "$name"
    return
  fi
  pass "$name: pass 1 with -previous" "$name"
  checks "$name" pass1 "$work/previous/$name.notes" "$dir/pass1"

  if ! make -j1 -C "$FLOW_HOME" DESIGN_CONFIG="$small/$case/config.mk" WORK_HOME="$dir/orfs" \
      CORNER=WC "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*" NUM_CORES=$cores \
      SKIP_CTS_REPAIR_TIMING=1 POST_CTS_TCL=$here/post_cts.tcl SMALL_ROOT_DIR=$root \
      SCAN_SPEC=$(spec_file $case $spec) SCAN_OUT=$dir SCAN_PLANNER=$planner SCAN_SDC=$small/$case/$case.sdc \
      SCAN_PREVIOUS=$previous do-cts > "$dir/cts.log" 2>&1; then
    fail "$name: tree or pass 2 with -previous stopped: $(grep -m1 'alnasl-scan:.*' "$dir/cts.log" | tail -1)" "$name"
    return
  fi
  pass "$name: pass 2 with -previous" "$name"
  checks "$name.pass2" pass2 "$work/previous/$name.notes" "$dir" "$previous"

  cat > "$dir/netlist.tcl" <<TCL
read_db $base/4_cts.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $dir/4_cts.v
TCL
  session "$dir/netlist.tcl" "$dir/netlist.log"
  if "$root/tools/shiftcheck/shiftcheck" -scandef "$dir/pass2/scan.def" -netlist "$dir/4_cts.v" \
      -spec "$(spec_file $case $spec)" -clocks "$clocks" -chains "$chains" -report "$dir/pass2/report.txt" \
      -work "$dir/shiftcheck" > "$dir/shiftcheck.log" 2>&1; then
    pass "$name: shift checker with -report" "$name"
  else
    fail "$name: shift checker with -report: $(grep -m3 -E 'FAIL|error|flop' "$dir/shiftcheck.log" | tr '\n' ' ')" "$name"
  fi

  trace_run "$name.trace" "$case" "$spec" "$dir/pass2_end.odb" "$dir/trace" &&
    checks "$name.trace" trace "$dir/trace/scan.def" "$dir/pass2/scan.def"
}

# named_edits NAME CASE SPEC CLOCKS CHAINS: hand edits by flop names on the database that pass 2
# of drop case NAME wrote (edits.tcl), then the shift checker on the edited chains
named_edits() {
  local name=$1 case=$2 spec=$3 clocks=$4 chains=$5 dir=$work/$1 tag=$1.edits
  local out=$dir/edits
  if [ ! -s "$dir/pass2_end.odb" ] || [ ! -s "$dir/pass2/plan.txt" ]; then
    fail "$tag: no pass-2 database or plan to edit" "$tag"
    return
  fi
  cat > "$dir/edits.tcl" <<TCL
set ::small_case_odb $dir/pass2_end.odb
source $root/build/small/$case/load.tcl
set edits_work $out
set edits_plan $dir/pass2/plan.txt
set edits_spec $(spec_file $case $spec)
source $here/edits.tcl
puts "edits.tcl: done"
TCL
  session "$dir/edits.tcl" "$dir/edits.log"
  grep -E '^(PASS|FAIL) ' "$dir/edits.log" | sed "s|^\(PASS\|FAIL\) |\1 $tag: |" >> "$results/$tag"
  awk '/^FAIL /{detail=1; next} /^  /{if (detail) print; next} {detail=0}' "$dir/edits.log" | head -20 >> "$results/$tag.detail"
  if ! grep -q '^edits.tcl: done' "$dir/edits.log" || ! grep -q '^PASS hand edits: traced chains' "$dir/edits.log"; then
    grep -q '^FAIL ' "$dir/edits.log" ||
      fail "$tag: the session stopped: $(grep -m1 -E '^Error|alnasl-scan:.*error' "$dir/edits.log")" "$tag"
  fi
  if [ -s "$out/after/scan.def" ] && [ -s "$out/edited.v" ] &&
     "$root/tools/shiftcheck/shiftcheck" -scandef "$out/after/scan.def" -netlist "$out/edited.v" \
       -spec "$(spec_file $case $spec)" -clocks "$clocks" -chains "$chains" -report "$dir/pass2/report.txt" \
       -work "$out/shiftcheck" > "$out/shiftcheck.log" 2>&1; then
    pass "$tag: shift checker on the edited chains" "$tag"
  else
    fail "$tag: shift checker on the edited chains: $(grep -m3 -E 'FAIL|error|flop' "$out/shiftcheck.log" 2>/dev/null | tr '\n' ' ')" "$tag"
  fi
}

# trace_run TAG CASE SPEC ODB OUT: the chains of a database traced into OUT/scan.def
trace_run() {
  local tag=$1 case=$2 spec=$3 odb=$4 out=$5
  mkdir -p "$(dirname "$out")"
  cat > "$out.tcl" <<TCL
set ::small_case_odb $odb
source $root/build/small/$case/load.tcl
source $root/tcl/alnasl/alnasl.tcl
alnasl_scan -trace -spec $(spec_file $case $spec) -out $out
TCL
  if session "$out.tcl" "$out.log" && [ -s "$out/scan.def" ]; then
    return 0
  fi
  fail "$tag: -trace wrote no SCANDEF: $(grep -m1 'alnasl-scan:.*' "$out.log" | tail -1)" "$tag"
  return 1
}

# bad_input TAG CASE SPEC ODB_SOURCE PATTERN... with PREVIOUS or TRACE set: the tool must stop
# with an alnasl-scan: message matching every pattern, and leave its private database, written
# over by -odb, untouched
bad_input() {
  local tag=$1 case=$2 spec=$3 source=$4
  shift 4
  local dir=$work/$tag
  mkdir -p "$dir"
  cp "$source" "$dir/design.odb"
  local before time_before
  before=$(sha256sum < "$dir/design.odb")
  time_before=$(stat -c %y "$dir/design.odb")
  local command
  if [ -n "${TRACE:-}" ]; then
    command="alnasl_scan -trace -spec $small/$case/$spec.tcl -out $dir/trace"
  else
    command="alnasl_scan -spec $small/$case/$spec.tcl -pass 1 -out $dir/scan -planner $planner -odb $dir/design.odb -previous $PREVIOUS"
  fi
  cat > "$dir/run.tcl" <<TCL
set ::small_case_odb $dir/design.odb
source $root/build/small/$case/load.tcl
source $root/tcl/alnasl/alnasl.tcl
if {[catch {$command} message]} {
  puts "run.tcl: stopped: \$message"
} else {
  puts "run.tcl: no error"
}
TCL
  session "$dir/run.tcl" "$dir/run.log"
  local message problems=()
  message=$(sed -n 's/^run.tcl: stopped: //p' "$dir/run.log" | head -1)
  if grep -q '^run.tcl: no error' "$dir/run.log"; then
    problems+=("the tool did not stop")
  elif [ -z "$message" ]; then
    problems+=("the session ended without an error from alnasl_scan")
  elif [[ $message != alnasl-scan:* ]]; then
    problems+=("the error does not start with alnasl-scan:")
  fi
  local pattern
  for pattern in "$@"; do
    grep -qiE -- "$pattern" <<<"$message" || problems+=("the error lacks '$pattern'")
  done
  [ "$(sha256sum < "$dir/design.odb")" = "$before" ] || problems+=("the database changed")
  [ "$(stat -c %y "$dir/design.odb")" = "$time_before" ] || problems+=("the database was written")
  [ -e "$dir/scan/plan.txt" ] && problems+=("a plan was written")
  [ -e "$dir/scan/scan.def" ] && problems+=("a SCANDEF was written")
  [ -e "$dir/trace/scan.def" ] && problems+=("a traced SCANDEF was written")
  if [ ${#problems[@]} -eq 0 ]; then
    pass "$tag: $message" "$tag"
  else
    fail "$tag: $(printf '%s; ' "${problems[@]}")see $dir/run.log" "$tag"
  fi
}

# At most $jobs of the steps below run at once.
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
}

fresh plain chains &
fresh mixed chains &
fresh mixed chains_restricted &
wait

mkdir -p "$work/previous"
for name in bunched chain_count ports not_matching unreadable; do previous $name plain chains; done
for name in far_excess new_class one_short split; do previous $name mixed chains; done
previous class_change mixed chains_restricted

# the two long runs first
drop_full bunched plain plain_chains clk 2 &
{
  drop_full class_change mixed chains_restricted "clk_a clk_b clk_c" 4
  named_edits class_change mixed chains_restricted "clk_a clk_b clk_c" 4
} &
for name in far_excess new_class one_short; do
  throttle; drop_pass1 $name mixed chains &
done

line=$(grep -o 'line [0-9]*' "$work/previous/unreadable.notes" 2>/dev/null | awk '{print $2}')
placed=$root/build/small/plain/3_place.odb
throttle; PREVIOUS=$work/previous/unreadable.def bad_input unreadable plain chains "$placed" \
  'previous chains unreadable' "line ${line:-unknown}([^0-9]|$)" &
throttle; PREVIOUS=$work/previous/chain_count.def bad_input chain_count plain chains "$placed" 'previous chain count' &
throttle; PREVIOUS=$work/previous/ports.def bad_input ports plain chains "$placed" 'previous ports' &
throttle; PREVIOUS=$work/previous/not_matching.def bad_input not_matching plain chains "$placed" \
  'previous chains do not match' &
throttle; PREVIOUS=$work/previous/split.def bad_input split mixed chains_restricted \
  "$root/build/small/mixed/3_place.odb" 'previous chain split' &

# the fresh stitched databases traced, and one with a chain broken
for spec_case in "plain chains" "mixed chains_restricted"; do
  set -- $spec_case
  throttle
  ( trace_run "trace_$1_$2" "$1" "$2" "$work/fresh_$1_$2/pass1.odb" "$work/trace_$1_$2/trace" &&
      checks "trace_$1_$2" trace "$work/trace_$1_$2/trace/scan.def" "$work/fresh_$1_$2/pass1/scan.def" ) &
done
(
  dir=$work/broken_odb
  mkdir -p "$dir"
  sed -n '/( IN SI )/p' "$work/fresh_plain_chains/pass1/scan.def" | sed -n '10p' | awk '{print $1}' > "$dir/flop.txt"
  if DROP_IN_ODB=$work/fresh_plain_chains/pass1.odb DROP_OUT_ODB=$dir/broken.odb DROP_BROKEN_FLOP=$dir/flop.txt \
      session "$here/disconnect.tcl" "$dir/disconnect.log" && [ -s "$dir/broken.odb" ]; then
    TRACE=1 bad_input broken_chain plain chains "$dir/broken.odb" 'broken chain'
  else
    fail "broken_chain: no database with an open scan input, see $dir/disconnect.log" broken_chain
  fi
) &
wait

passed=$(cat "$results"/* 2>/dev/null | grep -c '^PASS ')
failed=$(cat "$results"/* 2>/dev/null | grep -c '^FAIL ')
for file in "$results"/*; do
  case $file in
    *.detail) ;;
    *) cat "$file"; [ -f "$file.detail" ] && cat "$file.detail" ;;
  esac
done
echo "drop cases took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
