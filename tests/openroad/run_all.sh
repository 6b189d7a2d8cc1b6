#!/bin/sh
# Runs the OpenROAD-side tests of alnasl-scan; every test is a fresh openroad process
cd "$(dirname "$0")"
log_dir=../../build/tcl_tests/logs
mkdir -p "$log_dir"
failed=0
run() {
  if openroad -no_init -no_splash -exit "$1" > "$log_dir/${1%.tcl}.log" 2>&1 \
     && grep -q "^TEST PASSED" "$log_dir/${1%.tcl}.log"; then
    echo "PASS $1"
  else
    echo "FAIL $1 (see build/tcl_tests/logs/${1%.tcl}.log)"
    failed=1
  fi
}
run make_db.tcl
for test in test_pass1.tcl test_replay.tcl test_compare.tcl test_errors.tcl test_pass2.tcl test_measured.tcl test_ports.tcl test_ports_late.tcl \
            test_noedit.tcl test_planner.tcl test_port_buffers.tcl test_status.tcl; do
  run "$test"
done
exit $failed
