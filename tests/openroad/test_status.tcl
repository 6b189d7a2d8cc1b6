# Placement status of each kind as the snapshot writes it
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir tiny_place.odb] [file join $case_dir tiny.sdc]

set block [ord::get_db_block]
set cases {PLACED placed SUGGESTED placed FIRM fixed LOCKED fixed COVER fixed NONE unplaced UNPLACED unplaced}
set inst [lindex [$block getInsts] 0]
set kept [$inst getPlacementStatus]
foreach {status expected} $cases {
  $inst setPlacementStatus $status
  set given [expr {[catch {::alnasl::extract::status $inst} result] ? "error: $result" : $result}]
  check {$given eq $expected} "status $status is written as $expected (got $given)"
}
$inst setPlacementStatus $kept

finish
