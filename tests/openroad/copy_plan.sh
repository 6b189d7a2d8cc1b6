#!/bin/sh
# Planner stand-in for the tests: copies the plan named by ALNASL_TEST_PLAN,
# or ALNASL_TEST_PLAN_2 for the snapshot of a second round
case "$1" in
  *snapshot_2.txt) cp "$ALNASL_TEST_PLAN_2" "$2" ;;
  *) cp "$ALNASL_TEST_PLAN" "$2" ;;
esac
