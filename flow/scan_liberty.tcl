#!/usr/bin/env tclsh
# Run-time Liberty copy with test_cell groups on the scan flops
#
# usage: scan_liberty.tcl IN.lib[.gz] OUT.lib
#
# The kit's SDFH and SDFL cells have no test_cell group, so OpenROAD's scan stitching
# does not see them as scan cells. This copy adds one to each; nothing else changes.

lassign $argv source target
if {$source eq "" || $target eq ""} {
  puts stderr "usage: scan_liberty.tcl IN.lib OUT.lib"
  exit 2
}

if {[string match *.gz $source]} {
  set in [open "|gzip -dc $source"]
} else {
  set in [open $source]
}
set out [open $target w]

set template {    test_cell () {
      pin (CLK) { direction : input ; }
      pin (D) { direction : input ; }
      pin (SI) { direction : input ; signal_type : "test_scan_in" ; }
      pin (SE) { direction : input ; signal_type : "test_scan_enable" ; }
      pin (QN) { direction : output ; function : "IQN" ; signal_type : "test_scan_out_inverted" ; }
      ff (IQ,IQN) { clocked_on : "@CLOCK@" ; next_state : "D" ; }
    }}

set added 0
while {[gets $in line] >= 0} {
  puts $out $line
  if {[regexp {^\s*cell\s*\(\s*"?SDF([HL])x\d+_\w+"?\s*\)\s*\{} $line -> edge]} {
    puts $out [string map [list @CLOCK@ [expr {$edge eq "H" ? "CLK" : "!CLK"}]] $template]
    incr added
  }
}
close $in
close $out

if {$added == 0} {
  puts stderr "scan_liberty: no SDFH or SDFL cell in $source"
  file delete $target
  exit 1
}
puts "scan_liberty: $added test_cell groups added in $target"
