#!/usr/bin/env bash
# Scan metrics of a routed AES-GCM engine run: scan_metrics.sh VARIANT [CHANGE LIST ...]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../../.." && pwd)
variant=${1:?usage: scan_metrics.sh VARIANT [CHANGE LIST ...]}
shift
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
out=$root/build/aes_gcm/$variant/metrics
mkdir -p "$out"

export SCAN_METRICS_FINAL=$root/build/aes_gcm/$variant/results/asap7/aes_gcm/base/6_final.odb
export SCAN_METRICS_START=$root/build/aes_gcm/start/results/asap7/aes_gcm/base/3_place.odb
export SCAN_METRICS_OUT=$out/metrics.txt
export SCAN_METRICS_LIBERTY="$(ls $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_2*.lib.gz $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib | tr '\n' ' ')"
export SCAN_METRICS_CHANGES="$*"
openroad -exit -no_init -no_splash -threads 4 "$root/tcl/alnasl/metrics.tcl" > "$out/metrics.log" 2>&1 || {
  tail -20 "$out/metrics.log" >&2; exit 1; }
cat "$out/metrics.txt"
