#!/usr/bin/env bash
# Hash of a test block's sources and flow settings: rtl/, constraints/ and flow/ of the
# block and the shared flow scripts, file by file in byte order of their paths.
#
# usage: tools/block_hash.sh BLOCK [-v]     (BLOCK as under tests/cases/)
set -euo pipefail

block=${1:?usage: block_hash.sh BLOCK [-v]}
cd "$(dirname "$0")/.."
for dir in rtl constraints flow; do
  if [ ! -d "tests/cases/$block/$dir" ]; then
    echo "block_hash.sh: tests/cases/$block/$dir is missing" >&2
    exit 1
  fi
done

listing=$(find "tests/cases/$block/rtl" "tests/cases/$block/constraints" "tests/cases/$block/flow" flow \
  -type f | LC_ALL=C sort | xargs sha256sum)
if [ "${2:-}" = "-v" ]; then
  printf '%s\n' "$listing"
fi
printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1
