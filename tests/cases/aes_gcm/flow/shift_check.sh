#!/usr/bin/env bash
# Shift checker on an AES-GCM engine run: shift_check.sh VARIANT [STAGE] [SCANDEF]
# The netlist is written from the stage's database; the SCANDEF defaults to the stock step's. With
# the tool's pass-2 SCANDEF, the pass's chain report gives the off-chain flops for the count check.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../../.." && pwd)
variant=${1:?usage: shift_check.sh VARIANT [STAGE] [SCANDEF]}
stage=${2:-6_final}
build=$root/build/aes_gcm/$variant
results=$build/results/asap7/aes_gcm/base
scandef=${3:-$results/3_stitch.scandef}
out=$build/shiftcheck_$stage
mkdir -p "$out"
report=()
if [ "$scandef" = "$build/alnasl/pass2/scan.def" ]; then
  report=(-report "$build/alnasl/pass2/report.txt")
fi

[ -f "$results/$stage.odb" ] || { echo "shift_check.sh: no $results/$stage.odb" >&2; exit 2; }
[ -f "$scandef" ] || { echo "shift_check.sh: no SCANDEF $scandef" >&2; exit 2; }

cat > "$out/netlist.tcl" <<TCL
read_db $results/$stage.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/$stage.v
TCL
openroad -exit -no_init -no_splash "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || {
  tail -20 "$out/netlist.log" >&2; exit 2; }
[ -s "$out/$stage.v" ] || { echo "shift_check.sh: no netlist written from $stage.odb" >&2; exit 2; }

"$root/tools/shiftcheck/shiftcheck" -scandef "$scandef" -netlist "$out/$stage.v" \
  -spec "$root/tests/cases/aes_gcm/flow/shift_spec.tcl" -clocks "clk_core clk_bus" \
  -chains 10 -balance 1.01 "${report[@]}" -work "$out/work" -jobs 4
