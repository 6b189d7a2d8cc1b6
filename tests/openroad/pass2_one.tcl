# Runs pass 2 on the start of test_pass2 with the spec ALNASL_SPEC into ALNASL_OUT
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir pass2 start.odb] [file join $work_dir pass2 start.sdc]
set out $::env(ALNASL_OUT)
alnasl_scan -spec $::env(ALNASL_SPEC) -pass 2 -out $out -planner [file join $test_dir copy_plan.sh] \
  -odb [file join $out out.odb] -verilog [file join $out out.v]
exit
