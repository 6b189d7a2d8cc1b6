# Replays the change list ALNASL_CHANGES on the tiny start and writes ALNASL_VERILOG
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir tiny_place.odb] [file join $test_dir cases tiny.sdc]
alnasl_replay -changes $::env(ALNASL_CHANGES)
write_verilog $::env(ALNASL_VERILOG)
exit
