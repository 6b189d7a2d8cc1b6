#!/usr/bin/env bash
# Shift checker on a small case after scan_flow.sh: shift_check.sh CASE SPEC CHAINS CLOCKS [BALANCE]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
case=${1:?usage: shift_check.sh CASE SPEC CHAINS CLOCKS [BALANCE]}
spec=${2:?spec}
chains=${3:?chain count}
clocks=${4:?clock ports}
balance=${5:-}
out=$root/build/small/$case/scan_$spec

args=(-scandef "$out/pass2/scan.def" -netlist "$out/4_cts.v" -spec "$root/tests/cases/small/$case/$spec.tcl"
      -clocks "$clocks" -chains "$chains" -work "$out/shiftcheck")
[ -z "$balance" ] || args+=(-balance "$balance")
"$root/tools/shiftcheck/shiftcheck" "${args[@]}"
