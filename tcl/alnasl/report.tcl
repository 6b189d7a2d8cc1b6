# Chain report writer

proc ::alnasl::format_ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

proc ::alnasl::write_report {path design pass plan chains measured changes hold_target {drop 0}} {
  set block [block]
  set hops {}
  foreach hop [dict get $plan hops] {
    dict lappend hops [lindex $hop 0] $hop
  }
  set classes {}
  foreach elem [dict get $plan elems] {
    lassign $elem index inst in out bits class
    dict set classes $inst $class
  }

  set out [open $path w]
  puts $out "# alnasl-scan $::alnasl::version chain report"
  puts $out "design $design pass $pass"

  # Chains
  set total_flops 0
  set longest 0
  set misses {}
  foreach chain $chains {
    lassign $chain index scan_in scan_out elements buffers
    set flops 0
    set lockups 0
    set order {}
    set previous $scan_in
    set measured_hold ""
    set measured_setup ""
    foreach element $elements {
      lassign $element inst in pin_out bits
      if {$bits == 0} {
        incr lockups
      } else {
        incr flops
      }
      set class [expr {[dict exists $classes $inst] ? [dict get $classes $inst] : "-"}]
      if {$class ne [lindex $order end]} {
        lappend order $class
      }
      set key [list $inst $in]
      if {[dict exists $measured hold_slack $key]} {
        set slack [dict get $measured hold_slack $key]
        if {$measured_hold eq "" || $slack < $measured_hold} {
          set measured_hold $slack
        }
        if {$slack < $hold_target} {
          lappend misses [list $index $previous $inst $slack]
        }
      }
      if {[dict exists $measured setup_slack $key]} {
        set slack [dict get $measured setup_slack $key]
        if {$measured_setup eq "" || $slack < $measured_setup} {
          set measured_setup $slack
        }
      }
      set previous $inst
    }

    # hop into the scan-out port
    set key [list $scan_out]
    if {[dict exists $measured port_hold_slack] && [dict exists $measured port_hold_slack $key]} {
      set slack [dict get $measured port_hold_slack $key]
      if {$measured_hold eq "" || $slack < $measured_hold} {
        set measured_hold $slack
      }
      if {$slack < $hold_target} {
        lappend misses [list $index $previous $scan_out $slack]
      }
    }
    if {[dict exists $measured port_setup_slack] && [dict exists $measured port_setup_slack $key]} {
      set slack [dict get $measured port_setup_slack $key]
      if {$measured_setup eq "" || $slack < $measured_setup} {
        set measured_setup $slack
      }
    }
    set wire 0.0
    set longest_hop 0.0
    set predicted ""
    if {[dict exists $hops $index]} {
      foreach hop [dict get $hops $index] {
        lassign $hop chain_index driver driver_pin load load_pin length hold
        set wire [expr {$wire + $length}]
        set longest_hop [expr {max($longest_hop, $length)}]
        if {$hold eq "-"} {
          continue
        }
        if {$predicted eq "" || $hold < $predicted} {
          set predicted $hold
        }
      }
    }
    incr total_flops $flops
    set longest [expr {max($longest, $flops)}]
    puts $out [join [list chain $index length $flops classes [join $order ,] \
                       lockups $lockups \
                       delay_cells [llength [lsearch -all -glob $buffers scan_hold_*]] \
                       buffers [llength [lsearch -all -glob $buffers scan_buffer_*]] \
                       port_buffers [llength [lsearch -all -glob $buffers scan_port_*]] \
                       wire_um [format %.1f $wire] longest_hop_um [format %.1f $longest_hop] \
                       predicted_hold_ps [format_ps $predicted] \
                       measured_hold_ps [format_ps $measured_hold] \
                       measured_setup_ps [format_ps $measured_setup]] " "]
  }
  foreach miss $misses {
    lassign $miss index driver load slack
    puts $out "hold_miss $index $driver $load [format_ps $slack]"
  }

  # Off-chain flops
  set reasons {}
  foreach entry [dict get $plan off] {
    lassign $entry inst reason detail
    dict incr reasons $reason
    puts $out "off $inst $reason \"$detail\""
  }

  # Totals
  set count [llength $chains]
  puts $out "total scan_flops $total_flops"
  foreach reason {synchronizer dont_touch no_scan_cell clock_uncontrolled
                  shift_uncontrolled excluded} {
    set number [expr {[dict exists $reasons $reason] ? [dict get $reasons $reason] : 0}]
    puts $out "total off_chain $reason $number"
  }
  puts $out "total chains $count"
  puts $out "total longest_chain $longest"
  if {$total_flops > 0 && $count > 0} {
    puts $out "total longest_over_mean [format %.4f [expr {$longest * double($count) / $total_flops}]]"
  }
  set added 0
  set area 0.0
  set removed 0
  foreach line $changes {
    switch -- [lindex $line 0] {
      alnasl::add_inst {
        set master [lindex $line 2]
        if {[[block] findInst [lindex $line 1]] ne "NULL"} {
          incr added
          set area [expr {$area + [cell_area $master]}]
        }
      }
      alnasl::remove_inst {
        incr removed
      }
    }
  }
  puts $out "total added_cells $added area_um2 [format %.4f $area]"
  puts $out "total removed_cells $removed"
  if {$drop} {
    write_change_lines $out $pass $plan
  }
  close $out
}

# Change figures of a netlist drop, as the plan gives them. After further
# rounds of pass 2 the plan is their merge (apply::merge_change), which holds
# the moved and broken lines of every round and their summed totals.
proc ::alnasl::write_change_lines {out pass plan} {
  foreach entry [lsort -integer -index 1 [dict get $plan changes]] {
    puts $out [join [list change {*}[lrange $entry 1 end]] " "]
  }
  foreach key {moved added gone broken} {
    foreach entry [dict get $plan $key] {
      puts $out [join [list $key {*}[lrange $entry 1 end]] " "]
    }
  }

  set stats {}
  foreach entry [dict get $plan change_stats] {
    dict set stats [string range [lindex $entry 1] 7 end] [lindex $entry 2]
  }
  set line {total change}
  foreach {key label} {survivors survivors survivors_kept kept balance_moves balance_moves
                       balance_minimum balance_minimum moves moves added added class class} {
    if {[dict exists $stats $key]} {
      lappend line $label [dict get $stats $key]
    }
  }
  puts $out [join $line " "]
  foreach code $apply::gone_reasons {
    if {[dict exists $stats gone_$code]} {
      puts $out "total change gone $code [dict get $stats gone_$code]"
    }
  }
  set line {total change}
  foreach key {hops_previous hops_survivors hops_kept_before hops_rejoined hops_kept} {
    if {[dict exists $stats $key]} {
      lappend line $key [dict get $stats $key]
    }
  }
  set share -
  if {[dict get $stats hops_survivors] > 0} {
    set share [format %.4f [expr {double([dict get $stats hops_kept]) / [dict get $stats hops_survivors]}]]
  }
  puts $out "[join $line { }] share $share"
  foreach reason $apply::broken_reasons {
    if {[dict exists $stats broken_$reason]} {
      puts $out "total change broken $reason [dict get $stats broken_$reason]"
    }
  }
}

proc ::alnasl::cell_area {master} {
  if {[::alnasl::liberty::has_cell $master]} {
    set area [dict get [::alnasl::liberty::cell $master] area]
    if {$area ne ""} {
      return $area
    }
  }
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$cell getWidth]) * [$cell getHeight] / ($dbu * $dbu)}]
}
