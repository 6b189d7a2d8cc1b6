#!/bin/sh
# Planner stand-in that refuses its snapshot the way alnasl-plan does
echo "alnasl-plan: chain count above scan flops: 2 chains, 1 chainable flops" >&2
exit 2
