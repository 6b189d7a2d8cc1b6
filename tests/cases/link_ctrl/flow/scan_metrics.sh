#!/usr/bin/env bash
# Scan metrics of a routed link controller run: scan_metrics.sh VARIANT [CHANGE LIST ...]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../../.." && pwd)
variant=${1:?usage: scan_metrics.sh VARIANT [CHANGE LIST ...]}
shift
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
out=$root/build/link_ctrl/$variant/metrics
mkdir -p "$out"

# A run of the reduced block or of revision B (lanes1-scan, revB-baseline) is judged against its
# own start (lanes1-start, revB-start).
tag=""
rest=$variant
while [[ $rest =~ ^(lanes[0-9]+|rev[A-Z])-(.+)$ ]]; do
  tag+="${BASH_REMATCH[1]}-"
  rest=${BASH_REMATCH[2]}
done
start=${tag}start

export SCAN_METRICS_FINAL=$root/build/link_ctrl/$variant/results/asap7/link_ctrl/base/6_final.odb
export SCAN_METRICS_START=$root/build/link_ctrl/$start/results/asap7/link_ctrl/base/3_place.odb
export SCAN_METRICS_OUT=$out/metrics.txt
export SCAN_METRICS_LIBERTY="$(ls $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_2*.lib.gz $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib | tr '\n' ' ')"
export SCAN_METRICS_CHANGES="$*"
openroad -exit -no_init -no_splash -threads 4 "$root/tcl/alnasl/metrics.tcl" > "$out/metrics.log" 2>&1 || {
  tail -20 "$out/metrics.log" >&2; exit 1; }
cat "$out/metrics.txt"
