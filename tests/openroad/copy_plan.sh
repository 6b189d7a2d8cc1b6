#!/bin/sh
# Planner stand-in for the tests: copies the plan named by ALNASL_TEST_PLAN,
# or for the snapshot of a later round runs ALNASL_TEST_PLANNER_2 when it is
# set and copies ALNASL_TEST_PLAN_2 otherwise
case "$1" in
  *snapshot_[2-9].txt)
    if [ -n "$ALNASL_TEST_PLANNER_2" ]; then
      exec "$ALNASL_TEST_PLANNER_2" "$1" "$2"
    fi
    cp "$ALNASL_TEST_PLAN_2" "$2" ;;
  *) cp "$ALNASL_TEST_PLAN" "$2" ;;
esac
