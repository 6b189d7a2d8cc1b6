#!/usr/bin/env bash
# Scan metrics tests on a routed two-chain stitch of the plain case
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
tests=$root/tests/metrics
out=$root/build/metrics
metrics=${SCAN_METRICS_SCRIPT:-$root/tcl/alnasl/metrics.tcl}
cores=${NUM_CORES:-4}
: "${FLOW_HOME:?run.sh: FLOW_HOME is not set}"
for tool in openroad make flock sha256sum awk; do
  command -v $tool >/dev/null || { echo "run.sh: $tool not found" >&2; exit 2; }
done

# Same ORFS settings as the small cases' build, except a hold margin large enough that the
# flow's own repair puts hold buffers on some scan hops.
config=$root/tests/cases/small/plain/config.mk
orfs=$out/orfs
results=$orfs/results/asap7/plain/base
make_args=(
  DESIGN_CONFIG="$config"
  WORK_HOME="$orfs"
  CORNER=WC
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*"
  NUM_CORES=$cores
  HOLD_SLACK_MARGIN=30
)

# placed start
"$root/tests/cases/small/build.sh" place plain
mkdir -p "$out"
(
  flock 9
  cp "$root/build/small/plain/3_place.odb" "$out/start.odb"
  cp "$root/build/small/plain/3_place.sdc" "$out/start.sdc"
) 9>"$root/build/small/plain.lock"

# stitch, clock tree and route, skipped when nothing they read has changed
hash=$({
  sha256sum "$out/start.odb" "$out/start.sdc" "$tests/stitch.tcl" | cut -d' ' -f1
  printf '%s\n' "${make_args[@]}"
  openroad -version 2>&1 | head -1
} | sha256sum | cut -d' ' -f1)
if [ -f "$results/5_route.odb" ] && [ "$(cat "$out/route.sha256" 2>/dev/null)" = "$hash" ]; then
  echo "routed design up to date"
else
  rm -rf "$orfs" "$out/route.sha256"
  mkdir -p "$results" "$orfs/logs/asap7/plain/base" "$orfs/reports/asap7/plain/base" \
    "$orfs/objects/asap7/plain/base"
  start=$SECONDS
  STITCH_IN=$out/start.odb STITCH_OUT=$results/3_place.odb STITCH_CHANGES=$out/changes.tcl \
    openroad -exit -no_init -no_splash -threads "$cores" "$tests/stitch.tcl" >"$out/stitch.log" 2>&1 ||
    { tail -20 "$out/stitch.log" >&2; echo "run.sh: stitch failed" >&2; exit 1; }
  cp "$out/start.sdc" "$results/3_place.sdc"
  for target in do-cts do-route; do
    make -C "$FLOW_HOME" "${make_args[@]}" $target >"$out/$target.log" 2>&1 ||
      { tail -40 "$out/$target.log" >&2; echo "run.sh: $target failed" >&2; exit 1; }
  done
  echo "$hash" >"$out/route.sha256"
  echo "stitched and routed in $((SECONDS - start)) s"
fi

liberty=$(make -s -C "$FLOW_HOME" "${make_args[@]}" print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
[ -n "$liberty" ] || { echo "run.sh: no Liberty files from the flow" >&2; exit 1; }
seq_liberty=$(printf '%s\n' $liberty | grep _SEQ_)

failures=0
check() {
  local name=$1
  shift
  if "$@"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    failures=$((failures + 1))
  fi
}

# run_metrics NAME FINAL [VARIABLE=VALUE...]: output in $out/NAME, status in $out/NAME/status
run_metrics() {
  local name=$1 final=$2
  shift 2
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  local start=$SECONDS status=0
  env SCAN_METRICS_FINAL="$final" SCAN_METRICS_START="$out/start.odb" \
    SCAN_METRICS_CHANGES="$out/changes.tcl" SCAN_METRICS_LIBERTY="$liberty" \
    SCAN_METRICS_OUT="$dir/metrics.txt" "$@" \
    openroad -exit -no_init -no_splash -threads "$cores" "$metrics" >"$dir/stdout" 2>"$dir/stderr" ||
    status=$?
  echo $status >"$dir/status"
  echo "$name: exit $status in $((SECONDS - start)) s"
}

value() {
  sed -n "s/^$2: //p" "$out/$1/metrics.txt"
}

succeeded() {
  [ "$(cat "$out/$1/status")" = 0 ] && [ -s "$out/$1/metrics.txt" ]
}

failed_with() {
  [ "$(cat "$out/$1/status")" != 0 ] && grep -q "^scan-metrics: .*$2" "$out/$1/stderr"
}

near() {
  awk -v a="$1" -v b="$2" -v tolerance="$3" 'BEGIN { d = a - b; if (d < 0) d = -d; exit !(d <= tolerance) }'
}

# routed design
run_metrics route "$results/5_route.odb"
check "route: runs" succeeded route
for key in scan_wire_um scan_wire_nets total_wire_um scan_area_um2 scan_area_percent std_cell_area_um2 \
    tool_masters flow_masters; do
  check "route: $key reported" test -n "$(value route $key)"
done
check "route: detailed routing only" test "$(value route scan_wire_basis)" = "detailed routing"
check "route: no unrouted net" test "$(value route unrouted_nets)" = 0
check "route: scan wire below total" \
  awk -v s="$(value route scan_wire_um)" -v t="$(value route total_wire_um)" 'BEGIN { exit !(s > 0 && s < t) }'

# Every net's detailed route length from the router's own report, for comparison
cat >"$out/wire_length.tcl" <<EOF
read_db $results/5_route.odb
report_wire_length -net * -detailed_route
EOF
openroad -exit -no_init -no_splash "$out/wire_length.tcl" 2>&1 |
  sed -n 's/.*Net \(.*\) detailed route wire length: \(.*\)um/\1 \2/p' >"$out/wire_length.txt"
check "route: total within 1% of report_wire_length" awk -v t="$(value route total_wire_um)" \
  '{ sum += $2 } END { d = t - sum; if (d < 0) d = -d; exit !(NR > 0 && d <= 0.01 * sum) }' \
  "$out/wire_length.txt"

nets=$out/route/metrics_nets.txt
whole_ok() {
  awk 'NR == FNR { router[$1] = $2; next }
       /^#/ || $2 != "whole" { next }
       { count++; d = $4 - router[$1]; if (d < 0) d = -d
         if ($3 != $4 || !($1 in router) || d > 0.2 && d > 0.03 * $4) bad++ }
       END { exit !(count > 0 && bad == 0) }' "$out/wire_length.txt" "$nets"
}
check "route: whole nets count their full length, as report_wire_length gives it" whole_ok
for net in 'scan_in[0]' 'scan_in[1]' scan_net_0_1 scan_net_1_1 scan_net_1_2; do
  check "route: $net counts whole" awk -v net="$net" '$1 == net && $2 == "whole" { found = 1 } END { exit !found }' "$nets"
done
latch_input=$(awk '$1 == "alnasl::connect" && $2 == "scan_lockup_0_1" && $3 == "D" { print $4 }' "$out/changes.tcl")
check "route: lockup latch input counts a branch only" awk -v net="$latch_input" \
  '$1 == net && $2 == "branch" && $3 > 0 && $3 < $4 { found = 1 } END { exit !found }' "$nets"

check "route: tool cells" test "$(value route tool_masters)" = \
  "BUFx2_ASAP7_75t_R=1 DLLx1_ASAP7_75t_R=1 HB1xp67_ASAP7_75t_R=1"
check "route: tool cells all serve the chains" test "$(value route tool_cells_not_scan_only)" = 0
check "route: no tool cell missing" test "$(value route tool_cells_missing)" = 0
FLOW_START=$out/start.odb FLOW_FINAL=$results/5_route.odb FLOW_OUT=$out/flow_cells.txt \
  openroad -exit -no_init -no_splash "$tests/flow_cells.tcl" >"$out/flow_cells.log" 2>&1
awk '$3 == "flow" { print $1 }' "$out/route/metrics_cells.txt" | sort >"$out/flow_cells_metrics.txt"
check "route: flow cells are the added cells that load only SI pins" \
  cmp -s <(sort "$out/flow_cells.txt" | sed '/^$/d') "$out/flow_cells_metrics.txt"
check "route: area sums" awk -v a="$(value route scan_area_um2)" -v t="$(value route tool_area_um2)" \
  -v f="$(value route flow_area_um2)" -v s="$(value route std_cell_area_um2)" \
  -v p="$(value route scan_area_percent)" \
  'BEGIN { d = a - t - f; e = p - 100 * a / s; exit !(d * d < 1e-6 && e * e < 1e-4) }'

run_metrics patterns "$results/5_route.odb" SCAN_METRICS_CHANGES=
check "patterns: same tool cells found by name" test "$(value patterns tool_masters)" = \
  "$(value route tool_masters)"
check "patterns: same scan wire" test "$(value patterns scan_wire_um)" = "$(value route scan_wire_um)"

# hand-drawn wires
HAND_IN=$results/5_route.odb HAND_OUT=$out/hand.odb HAND_EXPECT=$out/hand_expect.txt \
  HAND_BROKEN=$out/broken.odb \
  openroad -exit -no_init -no_splash "$tests/hand_wires.tcl" >"$out/hand.log" 2>&1 ||
  { tail -20 "$out/hand.log" >&2; echo "run.sh: hand_wires.tcl failed" >&2; exit 1; }
run_metrics hand "$out/hand.odb"
check "hand: runs" succeeded hand
check "hand: three nets drawn" test "$(wc -l <"$out/hand_expect.txt")" = 3
while read -r net kind scan total; do
  check "hand: $net $kind $scan of $total um" awk -v net="$net" -v kind="$kind" -v scan="$scan" \
    -v total="$total" '$1 == net && $2 == kind && $3 == scan && $4 == total { found = 1 } END { exit !found }' \
    "$out/hand/metrics_nets.txt"
done <"$out/hand_expect.txt"

# estimates before routing
run_metrics estimate "$results/4_cts.odb" SCAN_METRICS_ESTIMATE=1
check "estimate: runs" succeeded estimate
check "estimate: reported as such" test "$(value estimate scan_wire_basis)" = "partly pin-tree estimate"
check "estimate: every scan net estimated" test "$(value estimate scan_wire_estimated_nets)" -gt 0

# bad inputs
printf 'not an odb\n' >"$out/garbage.odb"
printf 'alnasl::add_inst scan_lockup_9 DLLx1_ASAP7_75t_R 0 0 R0\nset x 1\n' >"$out/bad_changes.tcl"
run_metrics missing_final "$out/no_such.odb"
check "missing final database fails" failed_with missing_final "final database .* is missing"
run_metrics missing_start "$results/5_route.odb" SCAN_METRICS_START="$out/no_such.odb"
check "missing start database fails" failed_with missing_start "start database .* is missing"
run_metrics garbage_final "$out/garbage.odb"
check "unreadable final database fails" failed_with garbage_final "cannot read final database"
run_metrics unrouted "$results/4_cts.odb"
check "database without routing fails" failed_with unrouted "has no detailed routing"
run_metrics placed "$results/3_place.odb"
check "placed database fails" failed_with placed "has no detailed routing"
run_metrics no_scan "$out/start.odb"
check "design without scan pins fails" failed_with no_scan "no scan pins"
run_metrics broken "$out/broken.odb"
check "wire touching no pin fails" failed_with broken "does not touch the wire"
run_metrics bad_changes "$results/5_route.odb" SCAN_METRICS_CHANGES="$out/bad_changes.tcl"
check "unparsed change list line fails" failed_with bad_changes "not a change list line"
run_metrics short_liberty "$results/5_route.odb" SCAN_METRICS_LIBERTY="$seq_liberty"
check "master without Liberty fails" failed_with short_liberty "no Liberty cell for master"
run_metrics no_liberty "$results/5_route.odb" SCAN_METRICS_LIBERTY="$out/no_such.lib"
check "missing Liberty file fails" failed_with no_liberty "Liberty file .* is missing"
run_metrics bad_estimate "$results/5_route.odb" SCAN_METRICS_ESTIMATE=yes
check "bad estimate setting fails" failed_with bad_estimate "SCAN_METRICS_ESTIMATE"

echo
cat "$out/route/metrics.txt"
echo
if [ $failures -ne 0 ]; then
  echo "$failures checks failed"
  exit 1
fi
echo "all checks passed"
