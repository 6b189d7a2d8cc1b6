# Functional and shift timing views

namespace eval ::alnasl::views {
  variable script [file normalize [info script]]
}

# Slow and fast Liberty files for the loaded libraries. A file whose name
# carries a corner tag (_SS_, _TT_, _FF_) is swapped for its twin; files
# without a tag, such as macro views, serve both corners.
proc ::alnasl::views::corner_files {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach library [get_libs *] {
    set path [get_property $library filename]
    if {[regexp {_(SS|TT|FF)_} [file tail $path]]} {
      set candidate [file join [file dirname $path] \
                       [regsub {_(SS|TT|FF)_} [file tail $path] "_${tag}_"]]
      if {![file exists $candidate]} {
        error "alnasl-scan: no $corner twin of Liberty file $path"
      }
      set path $candidate
    }
    if {$path ni $files} {
      lappend files $path
    }
  }
  if {[llength $files] == 0} {
    error "alnasl-scan: no Liberty library is loaded"
  }
  return $files
}

proc ::alnasl::views::wire_rc {} {
  set scene [sta::cmd_scene]
  return [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene] \
            [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]
}

# Each view and corner is timed in an OpenROAD process of its own on a copy
# of the database, so the session's timer keeps its own clocks and cases.
# The processes run side by side; their figure lines are returned.
proc ::alnasl::views::run {work jobs} {
  file mkdir $work
  set exe [ord::get_exe_path]
  set channels {}
  foreach job $jobs {
    set name [dict get $job name]
    set params [file join $work $name.params]
    set out [open $params w]
    puts $out [list set ::alnasl_view_job $job]
    puts $out [list source $::alnasl::views::script]
    puts $out {::alnasl::views::child_main $::alnasl_view_job}
    close $out
    set log [file join $work $name.log]
    lappend channels $name [open |[list $exe -no_init -no_splash -exit $params >& $log] w]
  }
  set failures {}
  foreach {name channel} $channels {
    if {[catch {close $channel} message]} {
      lappend failures "$name ($message, see [file join $work $name.log])"
    }
  }
  if {[llength $failures] > 0} {
    error "alnasl-scan: timing view failed: [join $failures {; }]"
  }
  set figures {}
  foreach job $jobs {
    set path [file join $work [dict get $job name].figures]
    if {![file exists $path]} {
      error "alnasl-scan: timing view [dict get $job name] wrote no figures"
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
      lappend figures $line
    }
    close $file
  }
  return $figures
}

# Nets met when tracing back from every clock pin, each with its driver,
# and the clock-path pins whose value the shift case may fix: inputs of
# logic cells on the way. Clock gate enables and test pins are left out on
# purpose, because OpenSTA passes no edge through a gate whose test pin is
# held at 1.
proc ::alnasl::views::clock_paths {} {
  set block [::alnasl::block]
  set seen {}
  set pins {}
  set nets {}
  set queue {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![::alnasl::liberty::has_cell $master]} {
      continue
    }
    foreach pin [::alnasl::extract::clock_pins $master] {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [::alnasl::extract::net_driver $net]
    if {$driver eq "" || [lindex $driver 0] eq "@"} {
      continue
    }
    lassign $driver inst_name pin
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {![::alnasl::liberty::has_cell $master]} {
      continue
    }
    set kind [::alnasl::liberty::kind $master]
    if {$kind ni {ff latch}} {
      lappend nets [list [$net getName] $inst_name $pin]
    }
    switch -- $kind {
      ff - latch {
        continue
      }
      clock_gate {
        set through [::alnasl::liberty::pins_with $master clock_gate_clock_pin]
      }
      buffer - inverter {
        set through [::alnasl::liberty::inputs $master]
      }
      default {
        set through [::alnasl::liberty::inputs $master]
        foreach input $through {
          lappend pins [list $inst_name $input]
        }
      }
    }
    foreach input $through {
      set iterm [$inst findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict create pins $pins nets $nets]
}

# Shift view: clocks on their ports at the shift period and in phase
proc ::alnasl::views::shift_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    set ports {}
    foreach source [get_property $clock sources] {
      if {[sta::Pin_is_top_level_port $source]} {
        lappend ports [get_full_name $source]
      }
    }
    if {[llength $ports] > 0} {
      lappend clocks [list [get_full_name $clock] $ports]
    }
  }
  return $clocks
}

# Clock uncertainty and derates of the block's own constraints, which the
# shift view keeps so that its slack is measured as the flow's repair and
# sign-off measure it
proc ::alnasl::views::margin_commands {sdc} {
  set handle [open $sdc]
  set commands {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(set_clock_uncertainty|set_timing_derate)\s} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        close $handle
        return -code error "alnasl-scan: continued line in the written SDC: $line"
      }
      lappend commands $line
    }
  }
  close $handle
  return $commands
}

# Port delays of the scan ports in the written SDC. The shift view keeps
# them, so that the hops from the scan-in ports and into the scan-out ports
# are timed against the block's own port budgets.
proc ::alnasl::views::port_commands {sdc ports} {
  set handle [open $sdc]
  set commands {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $line]} {
      continue
    }
    # a bus bit is written in braces, as in [get_ports {scan_in[0]}]
    if {[regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> port]
        || [regexp {\[get_ports ([^\]\s]*)\]\s*$} $line -> port]} {
      if {$port in $ports} {
        lappend commands $line
      }
    }
  }
  close $handle
  return $commands
}

# Largest clock uncertainty of a check among the kept commands, in ps; the
# hold and setup lines carry it, so the planner predicts the slack that the
# view measures
proc ::alnasl::views::uncertainty {job check} {
  set largest 0.0
  foreach command [dict get $job margins] {
    if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.eE+-]+)\s} $command -> kind value]
        && $kind eq $check} {
      set largest [expr {max($largest, [sta::time_ui_sta $value] * 1e12)}]
    }
  }
  return $largest
}

# Derate of data-path cell delays among the kept commands, early at the
# fast corner and late at the slow one. Only commands without objects and
# without -clock, -net_delay or -cell_check count, and a later one wins.
proc ::alnasl::views::cell_derate {job min_max} {
  set wanted [expr {$min_max eq "min" ? "-early" : "-late"}]
  set factor 1.0
  foreach command [dict get $job margins] {
    if {![regexp {^\s*set_timing_derate\s+(.*)$} $command -> arguments]
        || [string first {[} $arguments] >= 0} {
      continue
    }
    set early_late ""
    set value ""
    set usable 1
    foreach word $arguments {
      switch -- $word {
        -early - -late { set early_late $word }
        -cell_delay - -data - -rise - -fall {}
        default {
          if {[string is double -strict $word] && $value eq ""} {
            set value $word
          } else {
            set usable 0
          }
        }
      }
    }
    if {$usable && $early_late eq $wanted && $value ne ""} {
      set factor $value
    }
  }
  return $factor
}

# Job description shared by both views
proc ::alnasl::views::job {name view corner odb stage work elements extra} {
  return [dict create name $name view $view corner $corner odb $odb stage $stage \
            libs [corner_files $corner] rc [wire_rc] \
            figures [file join $work $name.figures] elements $elements {*}$extra]
}

# Child side

proc ::alnasl::views::child_pin {inst_name pin} {
  set inst [sta::find_instance $inst_name]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set result [$inst find_pin $pin]
  if {$result eq "NULL"} {
    return ""
  }
  return $result
}

proc ::alnasl::views::child_vertex {pin} {
  return [lindex [sta::Pin_vertices $pin] 0]
}

proc ::alnasl::views::ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc ::alnasl::views::user_ps {value} {
  return [format %.1f [expr {[sta::time_ui_sta $value] * 1e12}]]
}

proc ::alnasl::views::finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Latency of the port clock's rising edge at a clock pin, whatever the pin's
# own transition. min_max picks the early or the late arrival.
proc ::alnasl::views::rise_arrival {pin min_max} {
  set vertex [child_vertex $pin]
  set best ""
  foreach transition {rise fall} {
    set iterator [$vertex path_iterator $transition $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set start [$path start_path]
      if {$start eq "NULL" || [$start edge] ne "^"
          || ![sta::Pin_is_top_level_port [$start pin]]
          || ![string match "*(clock *" [$path tag]]} {
        continue
      }
      set arrival [$path arrival]
      if {$best eq "" || ($min_max eq "min" && $arrival < $best)
          || ($min_max eq "max" && $arrival > $best)} {
        set best $arrival
      }
    }
    $iterator finish
  }
  return $best
}

proc ::alnasl::views::arc_delay {from_pin to_pin min_max} {
  set vertex [child_vertex $to_pin]
  set scene [sta::cmd_scene]
  set best ""
  set iterator [$vertex in_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge from_pin] ne $from_pin} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set delay [$edge arc_delay $arc $scene $min_max]
      if {$best eq "" || ($min_max eq "min" && $delay < $best)
          || ($min_max eq "max" && $delay > $best)} {
        set best $delay
      }
    }
  }
  $iterator finish
  return $best
}

proc ::alnasl::views::check_margin {from_pin to_pin role min_max} {
  set vertex [child_vertex $to_pin]
  set scene [sta::cmd_scene]
  set best ""
  set iterator [$vertex in_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge from_pin] ne $from_pin || [$edge role] ne $role} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set margin [$edge arc_delay $arc $scene $min_max]
      if {$best eq "" || $margin > $best} {
        set best $margin
      }
    }
  }
  $iterator finish
  return $best
}

# Clock and edge time (ps) of the edge that launched a data path, read from its tag
proc ::alnasl::views::launch_edge {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock_name mark]} {
    return ""
  }
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $edge [expr {[$clock time $edge] * 1e12}]]
}

# The port clock's edge and the data arrival after it at a scan-in port:
# the earliest at the fast corner, the latest at the slow one
proc ::alnasl::views::port_arrival {port_name min_max} {
  set pin [sta::find_pin $port_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set best ""
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL" || $vertex eq ""} {
      continue
    }
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator $transition $min_max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {[string match "*(clock *" [$path tag]] || ![finite [$path arrival]]} {
          continue
        }
        set launch [launch_edge $path]
        if {$launch eq ""} {
          continue
        }
        set after [expr {[$path arrival] * 1e12 - [lindex $launch 1]}]
        if {$best eq "" || ($min_max eq "min" && $after < [lindex $best 1])
            || ($min_max eq "max" && $after > [lindex $best 1])} {
          set best [list [lindex $launch 0] $after]
        }
      }
      $iterator finish
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list [lindex $best 0] [format %.1f [lindex $best 1]]]
}

# The port clock's edge and the requirement after it of a check at a
# scan-out port: the earliest arrival for hold, the latest for setup. The
# timer gives the check in the frame of the launch it timed, so the
# capture edge is taken back to the one that the planner's rule picks for
# that launch: the latest not later than it, and a period on for setup.
proc ::alnasl::views::port_requirement {end check period} {
  set path [$end path]
  set launch [launch_edge $path]
  if {$launch eq ""} {
    return ""
  }
  set capture_edge [$end target_clk_edge]
  set capture [expr {[$capture_edge time] * 1e12}]
  set launch_time [lindex $launch 1]
  set at [expr {$capture + floor(($launch_time - $capture) / $period + 1e-9) * $period}]
  set arrival [expr {[$path arrival] * 1e12}]
  set slack [expr {[$end slack] * 1e12}]
  if {$check eq "hold"} {
    set required [expr {$arrival - $slack - $at}]
  } else {
    set required [expr {$arrival + $slack - $at - $period}]
  }
  set edge [expr {abs(fmod($capture, $period)) < 1e-3 ? "rise" : "fall"}]
  return [list $edge [format %.1f $required]]
}

proc ::alnasl::views::child_main {job} {
  set out [open [dict get $job figures] w]
  suppress_message STA 1212
  foreach lib [dict get $job libs] {
    read_liberty $lib
  }
  read_db [dict get $job odb]
  set scene [sta::cmd_scene]
  lassign [dict get $job rc] signal_r signal_c clock_r clock_c
  est::set_h_wire_signal_rc_cmd $scene $signal_r $signal_c
  est::set_v_wire_signal_rc_cmd $scene $signal_r $signal_c
  est::set_h_wire_clk_rc_cmd $scene $clock_r $clock_c
  est::set_v_wire_clk_rc_cmd $scene $clock_r $clock_c

  if {[dict get $job view] eq "func"} {
    read_sdc [dict get $job sdc]
  } else {
    set period [sta::time_sta_ui [expr {[dict get $job period] * 1e-12}]]
    foreach clock [dict get $job clocks] {
      lassign $clock name ports
      create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2.0}]] \
        [get_ports $ports]
    }
    if {[dict get $job stage] eq "cts"} {
      set_propagated_clock [all_clocks]
    }
    foreach command [dict get $job margins] {
      eval $command
    }
    if {[dict exists $job port_delays]} {
      foreach command [dict get $job port_delays] {
        eval $command
      }
    }

    # Case values of clock-path pins under the full shift case, then the
    # case on those pins alone
    set constants {}
    if {[llength [dict get $job side_pins]] > 0} {
      dict for {port value} [dict get $job case] {
        set_case_analysis $value [get_ports $port]
      }
      foreach side [dict get $job side_pins] {
        set pin [child_pin {*}$side]
        if {$pin eq ""} {
          continue
        }
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
          lappend constants $pin $value
          puts $out [list case {*}$side $value]
        }
      }
      dict for {port value} [dict get $job case] {
        unset_case_analysis [get_ports $port]
      }
      foreach {pin value} $constants {
        set_case_analysis $value $pin
      }
    }
    write_sdc -no_timestamp [file rootname [dict get $job figures]].sdc
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1

  set min_max [expr {[dict get $job corner] eq "fast" ? "min" : "max"}]
  if {[dict get $job view] eq "func"} {
    foreach element [dict get $job elements] {
      lassign $element inst_name pin_name
      set pin [child_pin $inst_name $pin_name]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[finite $slack]} {
        puts $out [list slack $inst_name $pin_name [user_ps $slack]]
      }
      set load [sta::Net_capacitance [sta::Pin_net $pin] $scene max]
      set slew [get_property $pin slew_max]
      puts $out [list drive $inst_name $pin_name [format %.2f [expr {$load * 1e15}]] \
                   [user_ps $slew]]
    }
  } else {
    # The arc delay is read without the view's derate, which the timer
    # applies to the launch's clock-to-output as to any data-path cell
    set derate [cell_derate $job $min_max]
    set in_pins {}
    foreach element [dict get $job elements] {
      lassign $element inst_name clock_pin in_pin out_pin
      set clock [child_pin $inst_name $clock_pin]
      set output [child_pin $inst_name $out_pin]
      if {$clock eq ""} {
        continue
      }
      set arrival [rise_arrival $clock $min_max]
      if {$arrival ne ""} {
        puts $out [list arrival_[dict get $job corner] $inst_name $clock_pin [ps $arrival]]
      }

      # The late arrival at the fast corner is the capture side of a hold check
      if {$min_max eq "min"} {
        set late [rise_arrival $clock max]
        if {$late ne ""} {
          puts $out [list arrival_late_fast $inst_name $clock_pin [ps $late]]
        }
      }
      if {$output ne ""} {
        set delay [arc_delay $clock $output $min_max]
        if {$delay ne ""} {
          puts $out [list clk2q_[dict get $job corner] $inst_name [ps [expr {$delay * $derate}]]]
        }
      }
      set input [child_pin $inst_name $in_pin]
      if {$input ne ""} {
        lappend in_pins $input
        dict set pin_names $input [list $inst_name $in_pin $clock]
        set slack [get_property $input [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
        if {[finite $slack]} {
          puts $out [list [expr {$min_max eq "min" ? "hold_slack" : "setup_slack"}] \
                       $inst_name $in_pin [user_ps $slack]]
        }

        # Hold at the slow corner too, which binds on a hop from a scan-in port
        if {$min_max eq "max"} {
          set slack [get_property $input slack_min]
          if {[finite $slack]} {
            puts $out [list hold_slack_slow $inst_name $in_pin [user_ps $slack]]
          }
        }
      }
    }
    # Early and late arrival at the driver of every clock net, for the
    # planner's reconvergence credit
    if {[dict exists $job clock_nets]} {
      foreach entry [dict get $job clock_nets] {
        lassign $entry net_name inst_name pin_name
        set pin [child_pin $inst_name $pin_name]
        if {$pin eq ""} {
          continue
        }
        set early [rise_arrival $pin min]
        set late [rise_arrival $pin max]
        if {$early ne "" && $late ne ""} {
          puts $out [list clocknet_fast $net_name [ps $early] [ps $late]]
        }
      }
    }

    # Slack at each scan-out port against its output delay, and the port's
    # own requirement: hold at the fast corner, setup at the slow one
    if {[dict exists $job scan_outputs]} {
      set kinds [expr {$min_max eq "min" ? {min port_hold_slack}
                       : {max port_setup_slack min port_hold_slack_slow}}]
      set period_ps [dict get $job period]
      foreach port_name [dict get $job scan_outputs] {
        foreach {path_delay kind} $kinds {
          set ends [find_timing_paths -to [get_ports $port_name] -path_delay $path_delay \
                      -endpoint_path_count 1]
          foreach end $ends {
            if {![$end is_unconstrained] && [finite [$end slack]]} {
              puts $out [list $kind $port_name [ps [$end slack]]]
              if {$path_delay eq $min_max} {
                set check [expr {$min_max eq "min" ? "hold" : "setup"}]
                set required [port_requirement $end $check $period_ps]
                if {$required ne ""} {
                  puts $out [list port_${check}_required $port_name {*}$required]
                }
              }
            }
          }
        }
      }
    }

    # Data arrival at each scan-in port after its input delay's edge
    if {[dict exists $job scan_inputs]} {
      foreach port_name [dict get $job scan_inputs] {
        set arrival [port_arrival $port_name $min_max]
        if {$arrival ne ""} {
          puts $out [list port_arrival_[dict get $job corner] $port_name {*}$arrival]
        }
      }
    }

    set check [expr {$min_max eq "min" ? "hold" : "setup"}]
    set margins {}
    if {[llength $in_pins] > 0} {
      set ends [find_timing_paths -to $in_pins -path_delay $min_max \
                  -group_path_count [expr {[llength $in_pins] * 2}] -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_check]} {
          continue
        }
        dict set margins [$end pin] [$end margin]
      }
    }

    # An input that no path reaches, such as the one behind the scan-in
    # port, takes the largest margin of its check arcs from the clock pin
    foreach input $in_pins {
      lassign [dict get $pin_names $input] inst_name in_pin clock
      if {![dict exists $margins $input]} {
        set margin [check_margin $clock $input $check $min_max]
        if {$margin eq ""} {
          continue
        }
        dict set margins $input $margin
      }
      set required [expr {[ps [dict get $margins $input]] + [uncertainty $job $check]}]
      puts $out [list $check $inst_name $in_pin [format %.1f $required]]
    }
  }
  close $out
}
