# Hand edits replayed on a database of the previous revision, then its chains traced

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(ALNASL_ROOT)/tcl/alnasl/alnasl.tcl
if {[info exists ::env(SCAN_HAND_EDITS)] && $::env(SCAN_HAND_EDITS) ne ""} {
  alnasl_replay -changes $::env(SCAN_HAND_EDITS)
}
write_db $::env(RESULTS_DIR)/4_cts_edited.odb
alnasl_scan -trace -spec $::env(SCAN_SPEC) -out $::env(SCAN_OUT)
