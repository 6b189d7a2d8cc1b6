#!/usr/bin/env bash
# The tool end to end on a small case: scan_flow.sh CASE [SPEC]
# pass 1 on the placed case, the tree with pass 2 in its hook, then the netlist for the shift checker
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
case=${1:?usage: scan_flow.sh CASE [SPEC]}
spec=${2:-chains}
cases_dir=$root/tests/cases/small
out=$root/build/small/$case/scan_$spec
planner=$root/build/planner/alnasl-plan
cores=${NUM_CORES:-4}

[ -x "$planner" ] || { echo "scan_flow.sh: no planner at $planner" >&2; exit 2; }
"$cases_dir/build.sh" place "$case"

# pass 1
rm -rf "$out"
results=$out/orfs/results/asap7/$case/base
mkdir -p "$results"
# The copy is taken under the case's lock, because another test may be building its tree there.
(
  flock 9
  cp "$root/build/small/$case/orfs/results/asap7/$case/base/"* "$results/"
) 9>"$root/build/small/$case.lock"
cat > "$out/pass1.tcl" <<TCL
set ::small_case_odb $root/build/small/$case/3_place.odb
source $root/build/small/$case/load.tcl
source $root/tcl/alnasl/alnasl.tcl
alnasl_scan -spec $cases_dir/$case/$spec.tcl -pass 1 -out $out/pass1 -planner $planner \
  -odb $results/3_place.odb
TCL
openroad -exit -no_init -no_splash "$out/pass1.tcl" > "$out/pass1.log" 2>&1 || {
  tail -20 "$out/pass1.log" >&2; echo "scan_flow.sh: pass 1 failed on $case" >&2; exit 1; }

# tree and pass 2
make -j1 -C "$FLOW_HOME" DESIGN_CONFIG="$cases_dir/$case/config.mk" WORK_HOME="$out/orfs" \
  CORNER=WC "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*" NUM_CORES=$cores \
  SKIP_CTS_REPAIR_TIMING=1 POST_CTS_TCL=$cases_dir/post_cts_scan.tcl SMALL_ROOT_DIR=$root \
  SCAN_SPEC=$cases_dir/$case/$spec.tcl SCAN_OUT=$out SCAN_PLANNER=$planner SCAN_SDC=$cases_dir/$case/$case.sdc \
  do-cts > "$out/cts.log" 2>&1 || {
  tail -30 "$out/cts.log" >&2; echo "scan_flow.sh: tree or pass 2 failed on $case" >&2; exit 1; }

# both change lists replayed on their passes' inputs
"$root/flow/alnasl_replay.sh" pass1 "$root/build/small/$case/3_place.odb" "$out/pass1/changes.tcl" \
  "$results/3_place.odb" "$out/replay" > /dev/null || {
  cat "$out/replay/summary.txt" >&2; echo "scan_flow.sh: pass 1 replay differs on $case" >&2; exit 1; }
"$root/flow/alnasl_replay.sh" pass2 "$out/pass2_start.odb" "$out/pass2/changes.tcl" \
  "$out/pass2_end.odb" "$out/replay" > /dev/null || {
  cat "$out/replay/summary.txt" >&2; echo "scan_flow.sh: pass 2 replay differs on $case" >&2; exit 1; }

# netlist for the shift checker
cat > "$out/netlist.tcl" <<TCL
read_db $results/4_cts.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/4_cts.v
TCL
openroad -exit -no_init -no_splash "$out/netlist.tcl" > "$out/netlist.log" 2>&1
test -s "$out/4_cts.v"
test -s "$out/pass2/scan.def"
echo "scan_flow.sh: $case with $spec: pass 1, tree, pass 2 done; netlist $out/4_cts.v"
