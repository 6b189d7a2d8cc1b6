#!/usr/bin/env bash
# Shift checker on a link controller run: shift_check.sh VARIANT [STAGE] [SCANDEF]
# The netlist is written from the stage's database; the SCANDEF defaults to the tool's pass 2, and
# then the pass's chain report gives the off-chain flops for the count check.
# SHIFT_CHECK_JOBS sets the checker's build jobs (8 unless given).
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../../.." && pwd)
variant=${1:?usage: shift_check.sh VARIANT [STAGE] [SCANDEF]}
stage=${2:-4_cts}
build=$root/build/link_ctrl/$variant
scandef=${3:-$build/alnasl/pass2/scan.def}
report=()
if [ "$scandef" = "$build/alnasl/pass2/scan.def" ]; then
  report=(-report "$build/alnasl/pass2/report.txt")
fi
results=$build/results/asap7/link_ctrl/base
out=$build/shiftcheck_$stage
mkdir -p "$out"

[ -f "$results/$stage.odb" ] || { echo "shift_check.sh: no $results/$stage.odb" >&2; exit 2; }
[ -f "$scandef" ] || { echo "shift_check.sh: no SCANDEF $scandef" >&2; exit 2; }

cat > "$out/netlist.tcl" <<TCL
read_db $results/$stage.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/$stage.v
TCL
openroad -exit -no_init -no_splash "$out/netlist.tcl" > "$out/netlist.log" 2>&1
test -s "$out/$stage.v"

"$root/tools/shiftcheck/shiftcheck" -scandef "$scandef" -netlist "$out/$stage.v" \
  -spec "$root/tests/cases/link_ctrl/chains.tcl" -clocks "clk_core clk_tx clk_rx" \
  -chains 16 -balance 1.01 "${report[@]}" -work "$out/work" -jobs "${SHIFT_CHECK_JOBS:-8}"
