# Copy of a placed database with the flop valid_q unplaced

read_db $::env(ERRORS_IN_ODB)
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {valid_q$*_} [$inst getName]]} { lappend flops $inst }
}
if {[llength $flops] != 1} {
  error "unplace.tcl: expected one valid_q flop, found [llength $flops]"
}
[lindex $flops 0] setPlacementStatus NONE
write_db $::env(ERRORS_OUT_ODB)
