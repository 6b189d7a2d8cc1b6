# The tree builder stops on a dont_touch flop (ODB-0370), so the registers named in
# SMALL_DONT_TOUCH_REGISTERS lose the mark for the tree and get it back from dont_touch.tcl.

set lifted 0
foreach pattern [expr {[info exists ::env(SMALL_DONT_TOUCH_REGISTERS)] ? $::env(SMALL_DONT_TOUCH_REGISTERS) : ""}] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 0
      incr lifted
    }
  }
}
puts "pre_cts: dont_touch lifted from $lifted registers"
