#!/usr/bin/env bash
# Change figures of a drop run against its targets: drop_check.sh VARIANT [tools/drop_check.py options]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../../.." && pwd)
variant=${1:?usage: drop_check.sh VARIANT [OPTIONS]}
shift
alnasl=$root/build/link_ctrl/$variant/alnasl
"$root/tools/drop_check.py" "$alnasl/pass1/report.txt" "$alnasl/pass2/report.txt" "$@"
