# Pass 2 with budgets on the scan ports: the port hops are predicted in the first round and measured after it
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set planner [file join $repo_dir build planner alnasl-plan]
check {[file executable $planner]} "the planner is built at build/planner/alnasl-plan"
set start [file join $work_dir pass2 start.odb]
check {[file exists $start]} "test_pass2 has written its start database"
set work_dir [file join $repo_dir build tcl_tests_ports]
set out [file join $work_dir run]
file delete -force $out
file mkdir $work_dir

source [file join $test_dir port_hops.tcl]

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

# First round: no measured slack, and every port hop predicted from its port's line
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

# The port lines give the SDC's delays: an input's minimum and maximum delay as its arrival,
# an output's minimum and maximum delay, negated, as what its hold and setup require
set port_lines [concat [lines_of $snapshot port_arrival] [lines_of $snapshot port_required]]
foreach {port wanted} {scan_in\[0\] {rise 0.0 200.0} scan_in\[1\] {rise 120.0 200.0}
                       scan_out\[0\] {rise 130.0 -200.0} scan_out\[1\] {rise 2000.0 -200.0}} {
  set got [lrange [lsearch -inline -index 0 -exact $port_lines $port] 1 end]
  check {$got eq $wanted} "the snapshot times $port as {$wanted} ({$got})"
}

foreach port {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} chain {0 1 0 1} {
  set slack [port_hop_slack $plan $chain $port]
  check {[string is double -strict $slack]} "round 1 predicts the hop at $port ($slack ps)"
}
set round1_out0 [plan_cells_into $plan {scan_out[0]}]
set round1_out1 [plan_cells_into $plan {scan_out[1]}]
puts "round 1: before scan_out\[0\] {$round1_out0}, before scan_out\[1\] {$round1_out1}"
check {[llength $round1_out0] > 0} "round 1 puts delay cells before scan_out\[0\], which asks for 130 ps of hold"
check {[llength $round1_out1] == 8} "round 1 puts eight delay cells before scan_out\[1\]"
set port_nets {}
foreach port_line [lines_of $snapshot port] {
  lassign $port_line port direction x y port_net
  if {$port in {scan_in[0] scan_in[1]}} {
    lappend port_nets $port_net
  }
}
set in_cells1 {}
foreach connect [lines_of $plan connect] {
  lassign $connect inst pin net
  if {[string match scan_hold_* $inst] && $pin eq "A" && ($net in $port_nets || [string match scan_net_port_in_* $net])} {
    lappend in_cells1 $inst
  }
}
check {![llength $in_cells1]} "round 1 puts no delay cell on a scan-in hop, which meets the target at the fast corner ([join $in_cells1 {, }])"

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
check {[string is double -strict $hold_out0] && $hold_out0 >= $target} \
  "the hop into scan_out\[0\] meets the target with round 1's cells"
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

# Round 1's predictions of the port hops that it kept, against the fast corner of the round 2 view
set predicted_in1 [port_hop_slack $plan 1 {scan_in[1]}]
set predicted_out0 [port_hop_slack $plan 0 {scan_out[0]}]
set fast_in1 ""
set fast_out0 ""
set figures_path [file join $out views_2 shift_fast.figures]
if {[file exists $figures_path]} {
  foreach line [split [read_file $figures_path] \n] {
    if {[lindex $line 0] eq "hold_slack" && [lindex $line 1] eq $first1 && [lindex $line 2] eq "SI"} {
      set fast_in1 [lindex $line 3]
    }
    if {[lindex $line 0] eq "port_hold_slack" && [lindex $line 1] eq {scan_out[0]}} {
      set fast_out0 [lindex $line 2]
    }
  }
}
puts "round 1 predicts scan_in\[1\] $predicted_in1 and scan_out\[0\] $predicted_out0, the fast corner measures $fast_in1 and $fast_out0"
check {[string is double -strict $fast_in1] && abs($fast_in1 - $predicted_in1) < 5} \
  "the hop from scan_in\[1\] measures within 5 ps of its prediction at the fast corner"
check {[string is double -strict $fast_out0] && abs($fast_out0 - $predicted_out0) < 5} \
  "the hop into scan_out\[0\] measures within 5 ps of its prediction at the fast corner"

# Round 2 puts delay cells on the hop that only the slow corner finds short, sized from the
# measured slack, and keeps those of round 1 on the hop into scan_out[0], which now meets the target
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
check {![llength $round2_out] && $hold_out0 >= $target} "round 2 keeps round 1's cells before scan_out\[0\]"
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
foreach cell $in_cells {
  check {[round_of [lindex $cell 0]] >= 2} "[lindex $cell 0] comes from a measured round"
}
foreach cell $out_cells {
  check {[round_of [lindex $cell 0]] == 1} "[lindex $cell 0] comes from the first round"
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
