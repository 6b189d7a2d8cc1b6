# Pass 2 with budgets on the scan ports: the port hops are measured and get delay cells
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set planner [file join $repo_dir build planner alnasl-plan]
check {[file executable $planner]} "the planner is built at build/planner/alnasl-plan"
set start [file join $work_dir pass2 start.odb]
check {[file exists $start]} "test_pass2 has written its start database"
set work_dir [file join $repo_dir build tcl_tests_ports]
set out [file join $work_dir run]
file delete -force $out
file mkdir $work_dir

# Lines of one keyword, split on single spaces so that escaped names stay as written
proc lines_of {path keyword} {
  set result {}
  if {![file exists $path]} {
    return $result
  }
  foreach line [split [read_file $path] \n] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq $keyword} {
      lappend result [lrange $fields 1 end]
    }
  }
  return $result
}

# First and last element of each chain as built in a snapshot
proc chain_ends {path} {
  set result {}
  foreach elem [lines_of $path elem] {
    lassign $elem chain inst
    if {![dict exists $result $chain]} {
      dict set result $chain [list $inst $inst]
    } else {
      dict set result $chain [list [lindex [dict get $result $chain] 0] $inst]
    }
  }
  return $result
}

# Hold slack of a measured line (INST PIN) or a measured_port line (PORT)
proc measured_hold {path name {pin ""}} {
  set keyword [expr {$pin eq "" ? "measured_port" : "measured"}]
  set column [expr {$pin eq "" ? 1 : 2}]
  foreach line [lines_of $path $keyword] {
    if {[lindex $line 0] eq $name && ($pin eq "" || [lindex $line 1] eq $pin)} {
      return [lindex $line $column]
    }
  }
  return ""
}

# Slack on the hop line of a chain that starts or ends at PORT
proc port_hop_slack {path chain port} {
  foreach hop [lines_of $path hop] {
    lassign $hop id driver driver_pin load load_pin length slack
    if {$id eq $chain && (($driver eq "@" && $driver_pin eq $port) || ($load eq "@" && $load_pin eq $port))} {
      return $slack
    }
  }
  return ""
}

# Delay cells between a scan-in port and the element it reaches, in the database; a port buffer
# on the way is passed and not listed
proc cells_after_port {port} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([string match scan_hold_* [[$iterm getInst] getName]]
                                     || [string match scan_port_* [[$iterm getInst] getName]])} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[string match scan_hold_* [$next getName]]} {
      lappend cells [list [$next getName] [[$next getMaster] getName]]
    }
    set net "NULL"
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# Delay cells between the last element of a chain and its scan-out port; a port buffer on the
# way is passed and not listed
proc cells_before_port {port} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ([string match scan_hold_* [[$iterm getInst] getName]]
                                      || [string match scan_port_* [[$iterm getInst] getName]])} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match scan_hold_* [$driver getName]]} {
      set cells [linsert $cells 0 [list [$driver getName] [[$driver getMaster] getName]]]
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# Delay cells that a plan's connect lines put between a net and an element's SI
proc plan_cells_from {plan net element} {
  set connects [lines_of $plan connect]
  set cells {}
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[lsearch -exact $connects [list $element SI $net]] >= 0} {
      return $cells
    }
    set next ""
    foreach connect $connects {
      lassign $connect inst pin on
      if {$pin eq "A" && $on eq $net && [string match scan_hold_* $inst]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    lappend cells $next
    foreach connect $connects {
      lassign $connect inst pin on
      if {$inst eq $next && $pin eq "Y"} {
        set net $on
      }
    }
  }
  return {}
}

# Delay cells that a plan's connect lines put before a scan-out port
proc plan_cells_into {plan port} {
  set connects [lines_of $plan connect]
  set net ""
  foreach connect $connects {
    lassign $connect inst pin on
    if {$inst eq "@" && $pin eq $port} {
      set net $on
    }
  }
  set cells {}
  for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
    set driver ""
    foreach connect $connects {
      lassign $connect inst pin on
      if {$pin eq "Y" && $on eq $net && [string match scan_hold_* $inst]} {
        set driver $inst
      }
    }
    if {$driver eq ""} {
      break
    }
    set cells [linsert $cells 0 $driver]
    set net ""
    foreach connect $connects {
      lassign $connect inst pin on
      if {$inst eq $driver && $pin eq "A"} {
        set net $on
      }
    }
  }
  return $cells
}

# Round in which the plans create a cell, 0 when none does
proc round_of {cell} {
  foreach round {1 2 3 4} {
    set plan [file join $::out [expr {$round == 1 ? "plan.txt" : "plan_$round.txt"}]]
    foreach line [lines_of $plan cell] {
      if {[lindex $line 0] eq $cell} {
        return $round
      }
    }
  }
  return 0
}

load_design $start [file join $case_dir tiny_ports.sdc]
set spec [file join $case_dir tiny_chains.tcl]
set failed [catch {alnasl_scan -spec $spec -pass 2 -out $out -planner $planner -odb [file join $out out.odb]} message]
check {!$failed} "pass 2 runs with the scan port budgets ([expr {$failed ? $message : {no error}}])"

# The shift view keeps the SDC's delays on the scan ports, at both corners
foreach corner {fast slow} {
  set shift_sdc [file join $out views shift_$corner.sdc]
  set kept {}
  if {[file exists $shift_sdc]} {
    foreach line [split [read_file $shift_sdc] \n] {
      if {[regexp {^set_(input|output)_delay .*\[get_ports \{?(scan_(in|out)\[[01]\])\}?\]} $line -> - port]} {
        lappend kept $port
      }
    }
  }
  check {[lsort -unique $kept] eq [list {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]}]} \
    "the $corner shift view keeps the delays of every scan port (it has: [join [lsort -unique $kept] { }])"
}

# First round: no measured slack, so the port hops have neither prediction nor cells
set snapshot [file join $out snapshot.txt]
set plan [file join $out plan.txt]
check {[file exists $plan]} "the first round wrote its plan"
check {![llength [lines_of $snapshot measured]] && ![llength [lines_of $snapshot measured_port]]} \
  "the first snapshot has no measured lines"
set target ""
foreach line [lines_of $snapshot spec] {
  if {[lrange $line 0 1] eq {option hold_target_ps}} {
    set target [lindex $line 2]
  }
}
check {[string is double -strict $target]} "the hold target is $target ps"
foreach port {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} chain {0 1 0 1} {
  check {[port_hop_slack $plan $chain $port] eq "-"} "round 1 gives the hop at $port no slack"
}
set port_cells {}
foreach connect [lines_of $plan connect] {
  lassign $connect inst pin net
  foreach port_line [lines_of $snapshot port] {
    lassign $port_line port direction x y port_net
    if {$port ni {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}} {
      continue
    }
    if {($direction eq "input" && [string match scan_hold_* $inst] && $net eq $port_net)
        || ($inst eq "@" && $pin eq $port && [string match scan_net_hold_* $net])} {
      lappend port_cells $connect
    }
  }
}
check {![llength $port_cells]} "round 1 puts no delay cell on a port hop ([join $port_cells {, }])"

# The result of round 1 is measured at the ports, and its misses there give round 2
set snapshot [file join $out snapshot_2.txt]
check {[file exists $snapshot]} "the port hops below the target give a second round"
set ends [chain_ends $snapshot]
set first0 [lindex [dict get [concat {0 {{} {}}} $ends] 0] 0]
set first1 [lindex [dict get [concat {1 {{} {}}} $ends] 1] 0]
set hold_in0 [measured_hold $snapshot $first0 SI]
set hold_in1 [measured_hold $snapshot $first1 SI]
set hold_out0 [measured_hold $snapshot {scan_out[0]}]
set hold_out1 [measured_hold $snapshot {scan_out[1]}]
puts "measured hold: scan_in\[0\] to $first0 $hold_in0, scan_in\[1\] to $first1 $hold_in1,\
      scan_out\[0\] $hold_out0, scan_out\[1\] $hold_out1"
check {[string is double -strict $hold_in0]} "the first element of chain 0 has a measured line"
check {[string is double -strict $hold_in1]} "the first element of chain 1 has a measured line"
check {[string is double -strict $hold_out0]} "scan_out\[0\] has a measured_port line"
check {[string is double -strict $hold_out1]} "scan_out\[1\] has a measured_port line"
check {[string is double -strict $hold_in0] && $hold_in0 >= $target} \
  "the falling-edge flop behind scan_in\[0\] keeps its hold"
check {[string is double -strict $hold_out0] && $hold_out0 < $target} "the hop into scan_out\[0\] is short"
check {[string is double -strict $hold_out1] && $hold_out1 < -1000} "the hop into scan_out\[1\] is short by about 2 ns"

# scan_in[1] meets the target at the fast corner (120 ps less the flop's fast clock
# arrival and hold time, wire left out), so only the slow corner can make it short
set arrival ""
set hold_time ""
foreach line [lines_of $snapshot arrival] {
  if {[lindex $line 0] eq $first1} {
    set arrival [lindex $line 2]
  }
}
foreach line [lines_of $snapshot hold] {
  if {[lindex $line 0] eq $first1} {
    set hold_time [lindex $line 2]
  }
}
check {[string is double -strict $arrival] && [string is double -strict $hold_time]
       && 120 - $arrival - $hold_time > $target + 5} \
  "the fast corner leaves the hop from scan_in\[1\] above the target"
check {[string is double -strict $hold_in1] && $hold_in1 < $target} \
  "the hop from scan_in\[1\] is short, at the slow corner"

# Round 2 puts delay cells on the short port hops, sized from the measured slack
set plan2 [file join $out plan_2.txt]
set in_net ""
foreach line [lines_of $snapshot port] {
  if {[lindex $line 0] eq {scan_in[1]}} {
    set in_net [lindex $line 4]
  }
}
set round2_in [plan_cells_from $plan2 $in_net $first1]
set round2_out [plan_cells_into $plan2 {scan_out[0]}]
puts "round 2: after scan_in\[1\] {$round2_in}, before scan_out\[0\] {$round2_out}"
check {[llength $round2_in] > 0} "round 2 puts delay cells between scan_in\[1\] and $first1"
check {[llength $round2_out] > 0} "round 2 puts delay cells before scan_out\[0\]"
check {[string is double -strict [port_hop_slack $plan2 1 {scan_in[1]}]]} \
  "round 2 gives the hop from scan_in\[1\] a slack"
check {[string is double -strict [port_hop_slack $plan2 0 {scan_out[0]}]]} \
  "round 2 gives the hop into scan_out\[0\] a slack"

# After the last round
set in_cells [cells_after_port {scan_in[1]}]
set out_cells [cells_before_port {scan_out[0]}]
set far_cells [cells_before_port {scan_out[1]}]
puts "delay cells at the end: after scan_in\[1\] {$in_cells}, before scan_out\[0\] {$out_cells},\
      before scan_out\[1\] {$far_cells}"
check {[llength $in_cells] > 0} "the hop from scan_in\[1\] keeps delay cells to the end"
check {[llength $out_cells] > 0} "the hop into scan_out\[0\] keeps delay cells to the end"
check {![llength [cells_after_port {scan_in[0]}]]} "the hop from scan_in\[0\] has none"
foreach cell [concat $in_cells $out_cells] {
  check {[round_of [lindex $cell 0]] >= 2} "[lindex $cell 0] comes from a measured round"
}
check {[llength $far_cells] == 8 && [lsort -unique [lmap cell $far_cells { lindex $cell 1 }]] eq "HB4xp67_ASAP7_75t_R"} \
  "the hop into scan_out\[1\] has eight of the longest delay cell"

# The report's hold figures take in the port hops
set report ""
if {[file exists [file join $out report.txt]]} {
  set report [read_file [file join $out report.txt]]
}
check {[regexp {\nchain 1 [^\n]* measured_hold_ps (-?[0-9.]+)} $report -> chain_hold] && $chain_hold < -1000} \
  "chain 1's measured hold is that of the hop into scan_out\[1\]"
check {[regexp {\nhold_miss 1 [^\n]*scan_out\[1\][^\n]* (-?[0-9.]+)\n} $report -> miss_hold] && $miss_hold < -1000} \
  "the hop into scan_out\[1\] is a hold_miss line"
check {[regexp {\nchain 1 } $report] && ![regexp {\nhold_miss [^\n]*scan_(in\[1\]|out\[0\])} $report]} \
  "the port hops that got delay cells are no hold misses at the end"
finish
