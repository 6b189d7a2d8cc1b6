# Snapshot extractor

namespace eval ::alnasl::extract {
  variable lockup_prefixes {scan_lockup_}
  variable buffer_prefixes {scan_hold_ scan_buffer_ scan_port_}

  # Input slew and load of the ldelay figures: a scan flop's output at its
  # lightest tabled load in the fast corner, into a scan input and a short wire
  variable nominal_slew_ps 13.0
  variable nominal_load_ff 0.7
}

proc ::alnasl::extract::check_name {kind name} {
  if {[regexp {\s} $name] || $name eq ""} {
    error "alnasl-scan: bad snapshot or plan: $kind name \"$name\" contains white space"
  }
  return $name
}

proc ::alnasl::extract::fields {line} {
  return [join $line " "]
}

# Driver of a net as {inst pin}, {@ port}, or "" when it has none
proc ::alnasl::extract::net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list @ [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT} && [$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc ::alnasl::extract::clock_pins {master} {
  set kind [::alnasl::liberty::kind $master]
  switch -- $kind {
    ff {
      return [::alnasl::liberty::expression_pins \
                [dict get [::alnasl::liberty::seq_group $master] clocked_on]]
    }
    latch {
      return [::alnasl::liberty::expression_pins \
                [dict get [::alnasl::liberty::seq_group $master] enable]]
    }
    clock_gate {
      return [::alnasl::liberty::pins_with $master clock_gate_clock_pin]
    }
  }
  return {}
}

# Clock, chain input and chain output pin of a flop or latch
proc ::alnasl::extract::element_pins {master} {
  set seq [::alnasl::liberty::seq_group $master]
  set state [dict get $seq state]
  set clock [lindex [clock_pins $master] 0]
  set inputs [::alnasl::liberty::inputs $master]
  if {"SI" in $inputs} {
    set in SI
  } elseif {[dict exists $seq data_in]} {
    set in [lindex [::alnasl::liberty::expression_pins [dict get $seq data_in]] 0]
  } elseif {"D" in $inputs} {
    set in D
  } else {
    set in ""
  }
  set out ""
  foreach pin [::alnasl::liberty::outputs $master] {
    set facts [::alnasl::liberty::pin $master $pin]
    if {[dict exists $facts function]
        && [string map {! "" ( "" ) "" " " ""} [dict get $facts function]] eq $state} {
      set out $pin
      break
    }
  }
  if {$out eq ""} {
    set out [lindex [::alnasl::liberty::outputs $master] 0]
  }
  return [list $clock $in $out]
}

proc ::alnasl::extract::sequential_instances {} {
  set result {}
  foreach inst [[::alnasl::block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[::alnasl::liberty::has_cell $master]
        && [::alnasl::liberty::kind $master] in {ff latch}} {
      lappend result $inst
    }
  }
  return $result
}

# Library cells: every master used, the buffers, inverters and latches of
# the loaded Liberty, and the masters the options name
proc ::alnasl::extract::library_cells {spec} {
  set db [ord::get_db]
  set names {}
  foreach inst [[::alnasl::block] getInsts] {
    dict set names [[$inst getMaster] getName] 1
  }
  foreach cell [::alnasl::liberty::cell_names] {
    if {[::alnasl::liberty::kind $cell] in {buffer inverter latch}
        && [$db findMaster $cell] ne "NULL"} {
      dict set names $cell 1
    }
  }
  foreach cell [option_cells $spec] {
    dict set names $cell 1
  }
  return [lsort [dict keys $names]]
}

# Masters in the options are given without their library suffix. Every
# library cell that matches NAME_* goes into the snapshot, and the planner
# picks the suffix.
proc ::alnasl::extract::option_cells {spec} {
  set db [ord::get_db]
  set cells {}
  foreach name {lockup_rise lockup_fall delay_cells} {
    foreach cell [dict get $spec option $name] {
      set matches {}
      foreach candidate [::alnasl::liberty::cell_names] {
        if {($candidate eq $cell || [string match ${cell}_* $candidate])
            && [$db findMaster $candidate] ne "NULL"} {
          lappend matches $candidate
        }
      }
      if {[llength $matches] == 0} {
        error "alnasl-scan: option $name: no library cell matches ${cell}_*"
      }
      lappend cells {*}$matches
    }
  }
  return $cells
}

proc ::alnasl::extract::master_class {master} {
  set type [$master getType]
  switch -glob -- $type {
    CORE* { return core }
    BLOCK* { return block }
    PAD* { return pad }
    COVER* { return cover }
  }
  return other
}

proc ::alnasl::extract::number {value} {
  return [format %.6g $value]
}

proc ::alnasl::extract::library_lines {spec fast_files {derates {1.0 1.0}}} {
  variable nominal_slew_ps
  variable nominal_load_ff
  lassign $derates late early
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lines {}
  foreach name [library_cells $spec] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      continue
    }
    check_name master $name
    set width [$master getWidth]
    set height [$master getHeight]
    set has_liberty [::alnasl::liberty::has_cell $name]
    set area [expr {double($width) * $height / ($dbu * $dbu)}]
    if {$has_liberty && [dict get [::alnasl::liberty::cell $name] area] ne ""} {
      set area [dict get [::alnasl::liberty::cell $name] area]
    }
    lappend lines [list libcell $name [number $area] $width $height [master_class $master]]

    set library [expr {$has_liberty ? [::alnasl::liberty::library_of $name] : ""}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [check_name pin [$mterm getName]]
      set facts [expr {$has_liberty ? [::alnasl::liberty::pin $name $pin] : {}}]
      set direction [string tolower [$mterm getIoType]]
      if {[dict exists $facts direction]} {
        set direction [dict get $facts direction]
      }
      if {$direction ni {input output inout}} {
        set direction inout
      }
      set line [list lpin $name $pin $direction]
      if {[dict exists $facts clock] && [dict get $facts clock] eq "true"} {
        lappend line clock
      }
      if {[dict exists $facts function]} {
        lappend line "function=\"[string map {\" ""} [dict get $facts function]]\""
      }
      if {[dict exists $facts capacitance]} {
        lappend line cap=[number [expr {[dict get $facts capacitance] * [dict get $library cap]}]]
      }
      if {[dict exists $facts max_capacitance]} {
        lappend line max_cap=[number [expr {[dict get $facts max_capacitance] * [dict get $library cap]}]]
      }
      set max_slew ""
      if {[dict exists $facts max_transition]} {
        set max_slew [dict get $facts max_transition]
      } elseif {$direction eq "output" && $library ne ""} {
        set max_slew [dict get $library default_max_transition]
      }
      if {$max_slew ne ""} {
        lappend line max_slew=[number [expr {$max_slew * [dict get $library time]}]]
      }
      if {[dict exists $facts max_fanout]} {
        lappend line max_fanout=[number [dict get $facts max_fanout]]
      }
      lappend lines $line
    }

    if {!$has_liberty} {
      continue
    }
    set kind [::alnasl::liberty::kind $name]
    if {$kind in {ff latch}} {
      set seq [::alnasl::liberty::seq_group $name]
      set line [list lseq $name $kind state=[dict get $seq state]]
      set keys [expr {$kind eq "ff" ? {clocked_on next_state} : {enable data_in}}]
      foreach key [concat $keys {clear preset}] {
        if {[dict exists $seq $key]} {
          lappend line "$key=\"[dict get $seq $key]\""
        }
      }
      lappend lines $line
    } elseif {$kind eq "clock_gate"} {
      set line [list lseq $name clock_gate type=[dict get [::alnasl::liberty::cell $name] clock_gate]]
      foreach {key attribute} {clock clock_gate_clock_pin enable clock_gate_enable_pin
                               test clock_gate_test_pin out clock_gate_out_pin} {
        set pins [::alnasl::liberty::pins_with $name $attribute]
        if {[llength $pins] > 0} {
          lappend line $key=[lindex $pins 0]
        }
      }
      lappend lines $line
    } elseif {$kind eq "buffer"} {
      set slow_path [dict get $library path]
      set slow [::alnasl::liberty::cell_delay $slow_path $name $nominal_slew_ps $nominal_load_ff]
      set fast ""
      foreach path $fast_files {
        if {[::alnasl::liberty::file_has_cell $path $name]} {
          set fast [::alnasl::liberty::cell_delay $path $name $nominal_slew_ps $nominal_load_ff]
          break
        }
      }
      set input [lindex [::alnasl::liberty::inputs $name] 0]
      set input_facts [::alnasl::liberty::pin $name $input]
      if {$slow ne "" && $fast ne "" && [dict exists $input_facts capacitance]} {
        set slow [expr {$slow * $late}]
        set fast [expr {$fast * $early}]
        lappend lines [list ldelay $name [format %.1f $slow] [format %.1f $fast] \
                         [number [expr {[dict get $input_facts capacitance] * [dict get $library cap]}]]]
      }
    }
  }
  return $lines
}

proc ::alnasl::extract::status {inst} {
  switch -- [$inst getPlacementStatus] {
    PLACED - SUGGESTED { return placed }
    FIRM - LOCKED - COVER - FIXED { return fixed }
  }
  return unplaced
}

proc ::alnasl::extract::check_placed {} {
  foreach inst [[::alnasl::block] getInsts] {
    if {[status $inst] eq "unplaced"} {
      error "alnasl-scan: unplaced design: instance [$inst getName] is unplaced"
    }
  }
}

proc ::alnasl::extract::design_lines {} {
  set block [::alnasl::block]
  set lines {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [check_name port [$bterm getName]]
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} {
      error "alnasl-scan: unplaced design: port $name has no pin"
    }
    set direction [string tolower [$bterm getIoType]]
    if {$direction ni {input output inout}} {
      set direction inout
    }
    lappend lines [list port $name $direction $x $y \
                     [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set line [list inst [check_name instance [$inst getName]] [[$inst getMaster] getName] \
                $x $y [$inst getOrient] [status $inst]]
    if {[$inst isDoNotTouch]} {
      lappend line dont_touch
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend line halo=[$halo xMin],[$halo yMin],[$halo xMax],[$halo yMax]
    }
    lappend lines $line
  }
  foreach net [$block getNets] {
    set type [string tolower [$net getSigType]]
    if {$type in {power ground}} {
      continue
    }
    if {$type ni {signal clock reset scan tieoff}} {
      set type signal
    }
    set line [list net [check_name net [$net getName]] $type]
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend line - -
    } else {
      lappend line {*}$driver
    }
    foreach bterm [$net getBTerms] {
      set pair [list @ [$bterm getName]]
      if {$pair ne $driver} {
        lappend line {*}$pair
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pair [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {$pair ne $driver} {
        lappend line {*}$pair
      }
    }
    lappend lines $line
  }
  return $lines
}

proc ::alnasl::extract::spec_lines {spec} {
  set lines {}
  lappend lines [list spec chains [dict get $spec chains]]
  lappend lines [list spec scan_in {*}[dict get $spec scan_in]]
  lappend lines [list spec scan_out {*}[dict get $spec scan_out]]
  lappend lines [list spec scan_enable [dict get $spec scan_enable]]
  lappend lines [list spec test_mode [dict get $spec test_mode]]
  dict for {port value} [::alnasl::spec::shift_case $spec] {
    lappend lines [list spec case $port $value]
  }
  lappend lines [list spec shift_period [number [dict get $spec shift_period]]]
  set index 0
  foreach group [dict get $spec mix] {
    lappend lines [list spec mix $index {*}$group]
    incr index
  }
  if {[dict get $spec mix_all]} {
    lappend lines [list spec mix_all]
  }
  foreach key {exclude dont_touch} {
    foreach entry [dict get $spec $key] {
      lassign $entry name reason
      check_name instance $name
      lappend lines [list spec $key $name "\"[string map {\" '} $reason]\""]
    }
  }
  foreach name [dict get $spec synchronizer] {
    lappend lines [list spec synchronizer [check_name instance $name]]
  }
  dict for {name value} [dict get $spec option] {
    lappend lines [list spec option $name {*}$value]
  }
  return $lines
}

proc ::alnasl::extract::is_tool_cell {name prefixes} {
  foreach prefix $prefixes {
    if {[string match $prefix* $name]} {
      return 1
    }
  }
  return 0
}

# Chains as built, read by following the scan nets from each scan-in port.
# A scan flop is entered at SI, a lockup latch at its data pin, and the
# tool's delay cells, buffers and port buffers are passed through. The label
# goes in front of every message, so -trace reports a broken chain as such.
# Tracing only: the scan inputs, tool latches and the chain's scan-out port reached from a net
# through buffers of any name (the flow's hold buffers, an owner's hand buffers), each as
# {kind inst pin buffers}, where buffers are the cells passed on the way
proc ::alnasl::extract::buffered_targets {net scan_out} {
  variable lockup_prefixes
  set found {}
  set frontier [list [list $net {}]]
  set seen {}
  while {[llength $frontier] > 0} {
    set next_frontier {}
    foreach item $frontier {
      lassign $item here passed
      if {[dict exists $seen [$here getName]]} {
        continue
      }
      dict set seen [$here getName] 1
      foreach bterm [$here getBTerms] {
        if {[$bterm getName] eq $scan_out && [llength $passed] > 0} {
          lappend found [list port $scan_out - $passed]
        }
      }
      foreach iterm [$here getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![::alnasl::liberty::has_cell $master]} {
          continue
        }
        set kind [::alnasl::liberty::kind $master]
        set pin [[$iterm getMTerm] getName]
        if {[llength $passed] > 0 && $kind eq "ff" && $pin eq "SI"} {
          lappend found [list ff $inst $pin $passed]
        } elseif {[llength $passed] > 0 && $kind eq "latch" && [is_tool_cell [$inst getName] $lockup_prefixes]
                  && $pin eq [lindex [element_pins $master] 1]} {
          lappend found [list latch $inst $pin $passed]
        } elseif {$kind eq "buffer" && [llength $passed] < 8} {
          set out_net [[$inst findITerm [lindex [::alnasl::liberty::outputs $master] 0]] getNet]
          if {$out_net ne "NULL"} {
            lappend next_frontier [list $out_net [concat $passed [list $inst]]]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

proc ::alnasl::extract::read_chains {spec {label ""} {any_buffer 0}} {
  variable lockup_prefixes
  variable buffer_prefixes
  set block [::alnasl::block]
  set scan_ports {}
  foreach port [concat [dict get $spec scan_in] [dict get $spec scan_out]] {
    dict set scan_ports $port 1
  }
  set owners {}
  set chains {}
  foreach index [::alnasl::range [dict get $spec chains]] {
    set scan_in [lindex [dict get $spec scan_in] $index]
    set scan_out [lindex [dict get $spec scan_out] $index]
    set where "alnasl-scan: ${label}chain $index from $scan_in"
    set elements {}
    set buffers {}
    set net [[$block findBTerm $scan_in] getNet]
    set seen {}
    while 1 {
      if {$net eq "NULL"} {
        error "$where is broken: a pin on the way has no net"
      }
      if {[dict exists $seen [$net getName]]} {
        error "$where loops at net [$net getName]"
      }
      dict set seen [$net getName] 1
      set ends 0
      set others {}
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
        if {$port eq $scan_out} {
          set ends 1
        } elseif {$port ne $scan_in && [$bterm getIoType] ne "INPUT"} {
          lappend others $port
        }
      }
      foreach port $others {
        if {[dict exists $scan_ports $port]} {
          error "$where reaches port $port instead of $scan_out at net [$net getName]"
        }
      }
      if {$ends} {
        break
      }
      set next {}
      set foreign {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {![::alnasl::liberty::has_cell $master]} {
          continue
        }
        set kind [::alnasl::liberty::kind $master]
        if {$kind eq "ff" && $pin eq "SI"} {
          lappend next [list $inst $pin 1]
        } elseif {$kind eq "latch" && [is_tool_cell $name $lockup_prefixes]
                  && $pin eq [lindex [element_pins $master] 1]} {
          lappend next [list $inst $pin 0]
        } elseif {$kind in {buffer inverter} && [is_tool_cell $name $buffer_prefixes]} {
          lappend next [list $inst $pin -]
        } elseif {$kind in {buffer inverter latch}} {
          lappend foreign $name
        }
      }
      # A trace may pass buffers that are not the tool's, as long as they lead to one target.
      if {[llength $next] == 0 && $any_buffer} {
        set targets [buffered_targets $net $scan_out]
        if {[llength $targets] > 1} {
          error "$where forks at net [$net getName] behind buffers"
        }
        if {[llength $targets] == 1} {
          lassign [lindex $targets 0] kind inst pin passed
          foreach cell $passed {
            lappend buffers [$cell getName]
          }
          if {$kind eq "port"} {
            break
          }
          set next [list [list $inst $pin [expr {$kind eq "ff" ? 1 : 0}]]]
          set foreign {}
        }
      }
      if {[llength $next] == 0 && [llength $others] > 0} {
        error "$where reaches port [lindex $others 0] instead of $scan_out at net [$net getName]"
      }
      if {[llength $next] == 0 && [llength $foreign] > 0} {
        error "$where ends at net [$net getName] ([lindex $foreign 0] on it is no scan_* cell,\
          so it is not passed)"
      }
      if {[llength $next] != 1} {
        set what [expr {[llength $next] == 0 ? "ends" : "forks"}]
        error "$where $what at net [$net getName]"
      }
      lassign [lindex $next 0] inst pin bits
      set name [$inst getName]
      if {[dict exists $owners $name]} {
        error "$where reaches $name, which chain [dict get $owners $name] holds"
      }
      dict set owners $name $index
      set master [[$inst getMaster] getName]
      if {$bits eq "-"} {
        set out [lindex [::alnasl::liberty::outputs $master] 0]
        lappend buffers $name
      } else {
        set out [lindex [element_pins $master] 2]
        lappend elements [list $name $pin $out $bits]
      }
      set net [[$inst findITerm $out] getNet]
    }
    lappend chains [list $index $scan_in $scan_out $elements $buffers]
  }
  return $chains
}

proc ::alnasl::extract::chain_lines {chains} {
  set lines {}
  foreach chain $chains {
    lassign $chain index scan_in scan_out elements
    lappend lines [list chain $index $scan_in $scan_out]
    foreach element $elements {
      lappend lines [list elem $index {*}$element]
    }
  }
  return $lines
}

# Previous chains of a netlist drop, flops only and in shift order
proc ::alnasl::extract::previous_lines {previous} {
  set lines {}
  set index 0
  foreach chain $previous {
    lassign $chain scan_in scan_out flops
    lappend lines [list previous_chain $index $scan_in $scan_out]
    foreach inst $flops {
      lappend lines [list previous $index $inst]
    }
    incr index
  }
  return $lines
}

# Elements for the timer: {inst clock in out} of every flop and latch
proc ::alnasl::extract::timing_elements {} {
  set result {}
  foreach inst [sequential_instances] {
    lassign [element_pins [[$inst getMaster] getName]] clock in out
    lappend result [list [$inst getName] $clock $in $out]
  }
  return $result
}

# Runs the timing views needed at this stage and returns their figures as
# a dict keyed by figure kind
proc ::alnasl::extract::measure {spec stage work views} {
  set block [::alnasl::block]
  file mkdir $work
  set odb [file join $work view.odb]
  set sdc [file join $work func.sdc]
  write_db $odb
  write_sdc -no_timestamp $sdc
  set elements [timing_elements]
  set jobs {}
  if {"func" in $views} {
    set outputs [lmap element $elements {list [lindex $element 0] [lindex $element 3]}]
    lappend jobs [::alnasl::views::job func_slow func slow $odb $stage $work $outputs \
                    [list sdc $sdc]]
  }
  if {"shift" in $views} {
    set paths [::alnasl::views::clock_paths]
    set extra [list period [dict get $spec shift_period] \
                 clocks [::alnasl::views::shift_clocks] \
                 margins [::alnasl::views::margin_commands $sdc] \
                 port_delays [::alnasl::views::port_commands $sdc \
                                [concat [dict get $spec scan_in] [dict get $spec scan_out]]] \
                 scan_inputs [dict get $spec scan_in] \
                 scan_outputs [dict get $spec scan_out] \
                 case [::alnasl::spec::shift_case $spec] \
                 side_pins [dict get $paths pins]]
    set fast_extra $extra
    if {$stage eq "cts"} {
      lappend fast_extra clock_nets [dict get $paths nets]
    }
    lappend jobs [::alnasl::views::job shift_fast shift fast $odb $stage $work $elements $fast_extra]
    lappend jobs [::alnasl::views::job shift_slow shift slow $odb $stage $work $elements $extra]
  }
  set figures {}
  foreach line [::alnasl::views::run $work $jobs] {
    dict lappend figures [lindex $line 0] [lrange $line 1 end]
  }
  file delete $odb
  return $figures
}

# Joins the per-corner figures into snapshot lines
proc ::alnasl::extract::timing_lines {figures} {
  set lines {}
  set block [::alnasl::block]
  if {[dict exists $figures slack]} {
    foreach entry [dict get $figures slack] {
      lassign $entry inst pin value
      lappend lines [list slack $inst $pin $value]
    }
  }
  if {[dict exists $figures drive]} {
    foreach entry [dict get $figures drive] {
      lassign $entry inst pin load slew
      set master [[[$block findInst $inst] getMaster] getName]
      set library [::alnasl::liberty::library_of $master]
      set facts [::alnasl::liberty::pin $master $pin]
      set max_cap -
      if {[dict exists $facts max_capacitance]} {
        set max_cap [number [expr {[dict get $facts max_capacitance] * [dict get $library cap]}]]
      }
      set max_slew -
      if {[dict exists $facts max_transition]} {
        set max_slew [number [expr {[dict get $facts max_transition] * [dict get $library time]}]]
      } elseif {[dict get $library default_max_transition] ne ""} {
        set max_slew [number [expr {[dict get $library default_max_transition] * [dict get $library time]}]]
      }
      lappend lines [list drive $inst $pin $load $max_cap $slew $max_slew]
    }
  }
  set arrival_fast [keyed $figures arrival_fast 2]
  set arrival_slow [keyed $figures arrival_slow 2]
  dict for {key fast} $arrival_fast {
    if {[dict exists $arrival_slow $key]} {
      lappend lines [list arrival {*}$key $fast [dict get $arrival_slow $key]]
    }
  }
  dict for {key late} [keyed $figures arrival_late_fast 2] {
    if {[dict exists $arrival_fast $key]} {
      lappend lines [list arrival_late {*}$key $late]
    }
  }
  if {[dict exists $figures clocknet_fast]} {
    foreach entry [dict get $figures clocknet_fast] {
      lappend lines [list clocknet {*}$entry]
    }
  }
  set clk2q_fast [keyed $figures clk2q_fast 1]
  set clk2q_slow [keyed $figures clk2q_slow 1]
  dict for {key fast} $clk2q_fast {
    if {[dict exists $clk2q_slow $key]} {
      lappend lines [list clk2q {*}$key $fast [dict get $clk2q_slow $key]]
    }
  }
  foreach kind {hold setup} {
    if {[dict exists $figures $kind]} {
      foreach entry [dict get $figures $kind] {
        lassign $entry inst pin value
        lappend lines [list $kind $inst $pin $value]
      }
    }
  }

  # Scan ports, where both corners give the same edge
  foreach {keyword fast_kind slow_kind} {port_arrival port_arrival_fast port_arrival_slow
                                         port_required port_hold_required port_setup_required} {
    set slow {}
    if {[dict exists $figures $slow_kind]} {
      foreach entry [dict get $figures $slow_kind] {
        dict set slow [lindex $entry 0] [lrange $entry 1 2]
      }
    }
    if {![dict exists $figures $fast_kind]} {
      continue
    }
    foreach entry [dict get $figures $fast_kind] {
      lassign $entry port edge fast
      if {[dict exists $slow $port] && [lindex [dict get $slow $port] 0] eq $edge} {
        lappend lines [list $keyword $port $edge $fast [lindex [dict get $slow $port] 1]]
      }
    }
  }
  return $lines
}

# Hold slack of the hops from and to the scan ports, the lower of the two
# corners: the port budget sits at the clock's mean arrival, so a late or
# early element misses by more at the slow corner, where latencies are longer.
# Returns the figures with the port hops' hold replaced.
proc ::alnasl::extract::port_hop_hold {figures chains} {
  set fast [keyed $figures hold_slack 2]
  set slow [keyed $figures hold_slack_slow 2]
  set port_fast [keyed $figures port_hold_slack 1]
  set port_slow [keyed $figures port_hold_slack_slow 1]
  foreach chain $chains {
    set key [lrange [lindex $chain 3 0] 0 1]
    if {[dict exists $fast $key] && [dict exists $slow $key]} {
      dict set fast $key [expr {min([dict get $fast $key], [dict get $slow $key])}]
    }
    set key [list [lindex $chain 2]]
    if {[dict exists $port_fast $key] && [dict exists $port_slow $key]} {
      dict set port_fast $key [expr {min([dict get $port_fast $key], [dict get $port_slow $key])}]
    }
  }
  set result $figures
  dict set result hold_slack [lmap {key value} $fast {list {*}$key $value}]
  dict set result port_hold_slack [lmap {key value} $port_fast {list {*}$key $value}]
  return $result
}

# Measured fast hold and slow setup slack at the scan input of every chained
# element, for a second planner round
proc ::alnasl::extract::measured_lines {figures chains} {
  set figures [port_hop_hold $figures $chains]
  set hold_slack [keyed $figures hold_slack 2]
  set setup_slack [keyed $figures setup_slack 2]
  set port_hold [keyed $figures port_hold_slack 1]
  set port_setup [keyed $figures port_setup_slack 1]
  set lines {}
  foreach chain $chains {
    foreach element [lindex $chain 3] {
      lassign $element inst in
      set key [list $inst $in]
      set hold [expr {[dict exists $hold_slack $key] ? [dict get $hold_slack $key] : "-"}]
      set setup [expr {[dict exists $setup_slack $key] ? [dict get $setup_slack $key] : "-"}]
      if {$hold ne "-" || $setup ne "-"} {
        lappend lines [list measured $inst $in $hold $setup]
      }
    }
    set port [lindex $chain 2]
    set hold [expr {[dict exists $port_hold [list $port]] ? [dict get $port_hold [list $port]] : "-"}]
    set setup [expr {[dict exists $port_setup [list $port]] ? [dict get $port_setup [list $port]] : "-"}]
    if {$hold ne "-" || $setup ne "-"} {
      lappend lines [list measured_port $port $hold $setup]
    }
  }
  return $lines
}

# Figures of one kind as a dict from their key fields to their value
proc ::alnasl::extract::keyed {figures kind key_size} {
  set result {}
  if {[dict exists $figures $kind]} {
    foreach entry [dict get $figures $kind] {
      dict set result [lrange $entry 0 [expr {$key_size - 1}]] [lindex $entry $key_size]
    }
  }
  return $result
}

proc ::alnasl::extract::write {path lines} {
  set out [open $path w]
  foreach line $lines {
    puts $out [fields $line]
  }
  close $out
}

proc ::alnasl::extract::header_lines {stage} {
  set block [::alnasl::block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "alnasl-scan: unplaced design: the block has no rows"
  }
  set site [[lindex $rows 0] getSite]
  set scene [sta::cmd_scene]
  set resistance [expr {[est::wire_signal_resistance $scene] * 1e-6}]
  set capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9}]
  if {$resistance <= 0 || $capacitance <= 0} {
    error "alnasl-scan: no signal wire RC is set (set_wire_rc)"
  }
  return [list \
    [list alnasl-snapshot 1] \
    [list design [check_name design [$block getName]]] \
    [list stage $stage] \
    [list dbu [$tech getDbUnitsPerMicron]] \
    [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    [list row [$site getHeight] [$site getWidth]] \
    [list wire_rc [number $resistance] [number $capacitance]]]
}
