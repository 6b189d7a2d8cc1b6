# dont_touch on the registers named in SMALL_DONT_TOUCH_REGISTERS, after placement and after the tree

# The mark comes only after placement, because the placer's repair stops on the scan enable net
# of a dont_touch flop (RSZ-3006), and the tree builder on its clock pin (ODB-0370, see pre_cts.tcl).
set kept 0
foreach pattern [expr {[info exists ::env(SMALL_DONT_TOUCH_REGISTERS)] ? $::env(SMALL_DONT_TOUCH_REGISTERS) : ""}] {
  set matched 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr matched
    }
  }
  if {$matched == 0} {
    error "dont_touch: no register matches the pattern $pattern"
  }
  incr kept $matched
}
puts "dont_touch: $kept registers set dont_touch"
