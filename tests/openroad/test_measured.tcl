# Pass 2 whose second round sizes delay cells from the measured hold slack
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set planner [file join $repo_dir build planner alnasl-plan]
check {[file executable $planner]} "the planner is built at build/planner/alnasl-plan"
set out [file join $work_dir measured]
file delete -force $out
file mkdir $out

proc run_pass2 {name target} {
  set spec [file join $::out $name.tcl]
  set file [open $spec w]
  puts -nonewline $file [string map [list "hold_target_ps 15" "hold_target_ps $target"] \
                           [read_file [file join $::case_dir tiny_chains.tcl]]]
  close $file
  set ::env(ALNASL_SPEC) $spec
  set ::env(ALNASL_OUT) [file join $::out $name]
  exec [ord::get_exe_path] -no_init -no_splash -exit [file join $::test_dir pass2_one.tcl] \
    >& [file join $::out $name.log]
  return [file join $::out $name]
}

# Snapshot or plan lines of one keyword as a dict from the key fields to the rest
proc figures {path keyword {key_size 2}} {
  set result {}
  foreach line [split [read_file $path] \n] {
    if {[lindex $line 0] eq $keyword} {
      dict set result [lrange $line 1 $key_size] [lrange $line [expr {$key_size + 1}] end]
    }
  }
  return $result
}

# The planner run by hand on a snapshot, with its hold target replaced and
# with or without the measured lines
proc plan_offline {snapshot name target keep_measured} {
  set text [read_file $snapshot]
  regsub -line {^spec option hold_target_ps .*$} $text "spec option hold_target_ps $target" text
  if {!$keep_measured} {
    regsub -all -line {^measured .*\n} $text "" text
  }
  set path [file join $::out $name.txt]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  exec $::planner $path [file join $::out $name.plan]
  return [read_file [file join $::out $name.plan]]
}

proc hop_slack {plan from to} {
  if {[regexp -line "^hop \[0-9\]+ $from \\S+ $to \\S+ \\S+ (\\S+)\$" $plan -> slack]} {
    return $slack
  }
  return ""
}

# Round 1 puts four HB4xp67 on the hop from ra0 to ra1, and round 2 is the
# planner. Each cell drives less than the load of its ldelay figure, so the
# hop measures below its prediction.
set ::env(ALNASL_TEST_PLAN) [file join $case_dir tiny_plan2_delays.txt]
set ::env(ALNASL_TEST_PLANNER_2) $planner

# A target above every hop gives a second round, whose snapshot has the
# measured slack. The prediction of the hop as built is the planner's bare
# slack, at a target of 0 at which the cells are not needed, plus their delay.
set calibrate [run_pass2 calibrate 1000]
set snapshot [file join $calibrate snapshot_2.txt]
check {[file exists $snapshot]} "a target of 1000 ps gives a second round"
set measured [figures $snapshot measured]
check {[dict exists $measured {ra1 SI}]} "the second snapshot has a measured line for ra1 SI"
check {![dict exists $measured {rf0 SI}]} "the first element, behind the scan-in port, has none"
set hold_measured [lindex [dict get $measured {ra1 SI}] 0]
set cell_delay [expr {4 * [lindex [dict get [figures $snapshot ldelay 1] HB4xp67_ASAP7_75t_R] 1]}]
set bare [hop_slack [plan_offline $snapshot bare 0 0] ra0 ra1]
set predicted [expr {$bare + $cell_delay}]
puts [format "hop ra0 to ra1: predicted %.1f ps, measured %.1f ps" $predicted $hold_measured]
check {$hold_measured < $predicted - 2} "the hop measures more than 2 ps below its prediction"

# With a target between the two, only the measured slack shows the miss
set target [format %.1f [expr {($hold_measured + $predicted) / 2.0}]]
set run [run_pass2 run $target]
set snapshot [file join $run snapshot_2.txt]
check {[file exists $snapshot]} "the hop below the target gives a second round"
check {[dict get [figures $snapshot measured] {ra1 SI}] eq [dict get $measured {ra1 SI}]} \
  "the second round measures the same slack"
set blind [plan_offline $snapshot blind $target 0]
check {![regexp {\nremove scan_hold_0_[1-4]\n} $blind] && ![regexp {\nconnect ra1 SI } $blind]} \
  "without the measured line the planner keeps the four cells on the hop"
check {[hop_slack $blind ra0 ra1] >= $target} "and predicts the hop above the target"

set plan [read_file [file join $run plan_2.txt]]
check {[regexp {\nelem 0 ra0 SI QN 1 [^\n]*\nelem 0 ra1 SI} $plan]} "the second round keeps the hop"

# Delay of the new cells from qa0 to ra1 SI
set masters [figures [file join $run plan_2.txt] cell 1]
set delays [figures $snapshot ldelay 1]
set added 0.0
set net qa0
while {[regexp -line "^connect (scan_hold_\\S+) A $net\$" $plan -> cell]} {
  set added [expr {$added + [lindex [dict get $delays [lindex [dict get $masters $cell] 0]] 1]}]
  regexp -line "^connect $cell Y (\\S+)\$" $plan -> net
}
foreach k {1 2 3 4} {
  check {[regexp "\nremove scan_hold_0_$k\n" $plan]} "the second round removes scan_hold_0_$k"
}
check {$added > $cell_delay} "the delay on the hop grows from $cell_delay ps to $added ps"
check {[regexp {\nconnect ra1 SI scan_net_hold_} $plan]} "ra1 is driven by a new delay cell"
check {[hop_slack $plan ra0 ra1] >= $target} "the corrected prediction reaches the target"

set result [figures [file join $run views_result shift_fast.figures] hold_slack 2]
set final [lindex [dict get $result {ra1 SI}] 0]
puts "hop ra0 to ra1 after the second round: measured $final ps, target $target ps"
check {$final > $hold_measured} "the measured slack of the hop grows"

# The change list of both rounds replays to the pass's netlist
set ::env(ALNASL_CHANGES) [file join $run changes.tcl]
set ::env(ALNASL_VERILOG) [file join $run replay.v]
set ::env(ALNASL_START) [file join $work_dir pass2 start.odb]
set ::env(ALNASL_START_SDC) [file join $work_dir pass2 start.sdc]
exec [ord::get_exe_path] -no_init -no_splash -exit [file join $test_dir replay_one.tcl] \
  >& [file join $run replay.log]
check {[read_file [file join $run replay.v]] eq [read_file [file join $run out.v]]} \
  "the replayed change list gives the pass's Verilog"
finish
