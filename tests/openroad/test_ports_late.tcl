# Pass 2 with a scan-in budget at the edge, into a flop behind a clock gate: the first round sees
# the hop short from the port's line and fixes it, so no measured round is needed
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $test_dir port_hops.tcl]

set planner [file join $repo_dir build planner alnasl-plan]
check {[file executable $planner]} "the planner is built at build/planner/alnasl-plan"
set start [file join $work_dir pass2 start.odb]
check {[file exists $start]} "test_pass2 has written its start database"
set out [file join $repo_dir build tcl_tests_ports late]
file delete -force $out
file mkdir $out

load_design $start [file join $case_dir tiny_ports_late.sdc]
set spec [file join $case_dir tiny_chains.tcl]

set failed [catch {alnasl_scan -spec $spec -pass 2 -out $out -planner $planner -odb [file join $out out.odb]} message]
check {!$failed} "pass 2 runs with a scan-in budget at the edge ([expr {$failed ? $message : {no error}}])"
set snapshot [file join $out snapshot.txt]
set plan [file join $out plan.txt]
set target ""
foreach line [lines_of $snapshot spec] {
  if {[lrange $line 0 1] eq {option hold_target_ps}} {
    set target [lindex $line 2]
  }
}
check {[string is double -strict $target]} "the hold target is $target ps"
set first1 [lindex [dict get [concat {1 {{} {}}} [chain_ends $snapshot]] 1] 0]
set built [figure [file join $out views shift_fast.figures] hold_slack $first1]
check {[string is double -strict $built] && $built < $target} \
  "as built, the hop from scan_in\[1\] into $first1 is short at the fast corner ($built ps)"
set in_net ""
foreach line [lines_of $snapshot port] {
  if {[lindex $line 0] eq {scan_in[1]}} {
    set in_net [lindex $line 4]
  }
}
set round1_in [plan_cells_from $plan $in_net $first1]
set predicted [port_hop_slack $plan 1 {scan_in[1]}]
puts "round 1: after scan_in\[1\] {$round1_in}, predicted $predicted ps"
check {[llength $round1_in] > 0} "round 1 puts delay cells between scan_in\[1\] and $first1"
check {[string is double -strict $predicted] && $predicted >= $target} "round 1 predicts the hop at the target or above"
check {![file exists [file join $out snapshot_2.txt]]} "no measured round follows"
set fast [figure [file join $out views_result shift_fast.figures] hold_slack $first1]
set slow [figure [file join $out views_result shift_slow.figures] hold_slack_slow $first1]
puts "the hop from scan_in\[1\] measures $fast ps at the fast corner and $slow ps at the slow one"
check {[string is double -strict $fast] && $fast >= $target && [string is double -strict $slow] && $slow >= $target} \
  "the hop from scan_in\[1\] meets the target at both corners"
check {[string is double -strict $fast] && abs($fast - $predicted) < 5} "it measures within 5 ps of its prediction"
finish
