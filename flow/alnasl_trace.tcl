# Hand edits replayed on a database of the previous revision, then its chains traced. The edits
# name flops (flow/hand_edits.tcl); the change list made from them on this database is kept beside
# the traced SCANDEF and replayed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(ALNASL_ROOT)/tcl/alnasl/alnasl.tcl
file mkdir $::env(SCAN_OUT)
if {[info exists ::env(SCAN_HAND_EDITS)] && $::env(SCAN_HAND_EDITS) ne ""} {
  source $::env(ALNASL_ROOT)/flow/hand_edits.tcl
  set changes [file join $::env(SCAN_OUT) hand_edits_changes.tcl]
  set count [hand_edits::generate $::env(SCAN_HAND_EDITS) $::env(SCAN_EDITS_PLAN) $::env(SCAN_SPEC) $changes]
  puts "hand edits: $count connections in $changes"
  alnasl_replay -changes $changes
}
write_db $::env(RESULTS_DIR)/4_cts_edited.odb
alnasl_scan -trace -spec $::env(SCAN_SPEC) -out $::env(SCAN_OUT)
