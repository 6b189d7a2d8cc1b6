# SCANDEF from the netlist: each chain traced from its scan_in port to its scan_out port

# Elements are sequential cells entered on SI (scan flops) or D (lockup latches); buffers and
# inverters on a hop are passed through and not listed.
proc scan_trace_hop { net } {
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $seen [$net getName]]} {
      error "scan hop loops at net [$net getName]"
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match D?Lx* $master])} {
        return [list element $inst $pin]
      }
      set cell [get_lib_cells -quiet */$master]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set next [[$inst getFirstOutput] getNet]
      }
    }
    set net $next
  }
  return {}
}

proc write_scandef { file_name } {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set start "scan_in\[$index\]"
    set net [[$block findBTerm $start] getNet]
    set elements {}
    set stop ""
    while {1} {
      set hop [scan_trace_hop $net]
      if {[lindex $hop 0] eq "port"} {
        set stop [lindex $hop 1]
        break
      }
      if {[lindex $hop 0] ne "element"} {
        break
      }
      lassign $hop kind inst pin
      set out [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
      lappend elements [list [$inst getName] $pin $out]
      set net [[$inst findITerm $out] getNet]
    }
    if {$stop eq "" || ![llength $elements]} {
      utl::warn FLW 931 "write_scandef: $start reaches no scan_out port through scan elements"
      continue
    }
    lappend chains [list $index $start $stop $elements]
  }
  if {![llength $chains]} {
    utl::error FLW 932 "write_scandef: no chain found"
  }

  set out [open $file_name w]
  puts $out "VERSION 5.8 ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DESIGN [$block getName] ;"
  puts $out ""
  puts $out "SCANCHAINS [llength $chains] ;"
  foreach chain $chains {
    lassign $chain index start stop elements
    puts $out "  - chain_$index"
    puts $out "    + START PIN $start"
    puts $out "    + ORDERED"
    foreach element $elements {
      lassign $element name in out_pin
      puts $out "      $name ( IN $in ) ( OUT $out_pin )"
    }
    puts $out "    + STOP PIN $stop ;"
  }
  puts $out "END SCANCHAINS"
  puts $out ""
  puts $out "END DESIGN"
  close $out
  utl::info FLW 933 "write_scandef: [llength $chains] chains written to $file_name"
}
