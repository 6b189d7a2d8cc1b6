# SCANDEF writer

proc ::alnasl::write_scandef {path design chains} {
  set out [open $path w]
  puts $out "# written by alnasl-scan $::alnasl::version"
  puts $out "VERSION 5.8 ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DESIGN $design ;"
  set written [lmap chain $chains {
    expr {[llength [lindex $chain 3]] > 0 ? $chain : [continue]}
  }]
  puts $out "SCANCHAINS [llength $written] ;"
  foreach chain $written {
    lassign $chain index scan_in scan_out elements
    puts $out "- chain_$index"
    puts $out "  + START PIN $scan_in"
    puts $out "  + ORDERED"
    foreach element $elements {
      lassign $element inst in_pin out_pin bits
      set line "    $inst ( IN $in_pin ) ( OUT $out_pin )"
      if {$bits == 0} {
        append line " ( BITS 0 )"
      }
      puts $out $line
    }
    puts $out "  + STOP PIN $scan_out ;"
  }
  puts $out "END SCANCHAINS"
  puts $out "END DESIGN"
  close $out
}
