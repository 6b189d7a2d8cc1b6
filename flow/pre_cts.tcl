# Macro clock pins off their nets while the tree is built

# The tree builder puts macros on a tree of their own and balances it against the clock gates,
# which clocked the SRAMs well after the flops that feed them and left hold misses at their
# inputs that repair could not close. post_cts.tcl hangs each pin on the register tree nearby.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $::env(MACRO_CLOCK_PINS) {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $name [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::info FLW 951 "pre_cts: [llength $::macro_clock_pins] macro clock pins held off the tree"
