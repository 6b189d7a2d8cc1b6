# Replays the change list ALNASL_CHANGES on a start database (the tiny
# placement unless ALNASL_START is set) and writes ALNASL_VERILOG
source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[info exists ::env(ALNASL_START)]} {
  load_design $::env(ALNASL_START) $::env(ALNASL_START_SDC)
} else {
  load_design [file join $work_dir tiny_place.odb] [file join $case_dir tiny.sdc]
}
alnasl_replay -changes $::env(ALNASL_CHANGES)
write_verilog $::env(ALNASL_VERILOG)
exit
