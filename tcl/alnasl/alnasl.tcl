# alnasl-scan inside OpenROAD: alnasl_scan and alnasl_replay

namespace eval ::alnasl {
  variable version 2.0.0
  variable root [file dirname [file normalize [info script]]]
  variable round_budget_s 600
  variable max_rounds 4
}

foreach part {edit spec liberty sdc views extract apply scandef report noedit} {
  source [file join $::alnasl::root $part.tcl]
}

proc ::alnasl::range {count} {
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result $i
  }
  return $result
}

proc ::alnasl::default_planner {} {
  variable root
  return [file normalize [file join $root .. .. build planner alnasl-plan]]
}

proc ::alnasl::parse_args {arguments} {
  set options [dict create -pass "" -spec "" -out "" -planner [default_planner] -odb "" \
                 -verilog "" -noedit 0 -trace 0 -shuffle "" -changes "" -previous ""]
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-noedit -trace}} {
      dict set options $word 1
    } elseif {[dict exists $options $word]} {
      if {$i + 1 >= [llength $arguments]} {
        error "alnasl-scan: $word needs a value"
      }
      dict set options $word [lindex $arguments [incr i]]
    } else {
      error "alnasl-scan: unknown argument $word"
    }
  }
  return $options
}

proc ::alnasl::timed {what script} {
  set start [clock milliseconds]
  set result [uplevel 1 $script]
  puts [format "alnasl-scan: %s took %.1f s" $what [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $result
}

proc ::alnasl::run_planner {planner snapshot plan} {
  if {![file executable $planner]} {
    error "alnasl-scan: planner $planner is not an executable file"
  }
  file delete -force $plan
  set errors [file rootname $plan].stderr
  if {[catch {exec $planner $snapshot $plan 2> $errors} message options]} {
    set text ""
    if {[file exists $errors]} {
      set file [open $errors]
      set text [string trim [read $file]]
      close $file
    }
    if {$text eq ""} {
      set text $message
    }
    set first [lindex [split $text \n] 0]
    regsub {^alnasl-plan:\s*} $first "" first
    error "alnasl-scan: $first"
  }
  file delete -force $errors
  if {![file exists $plan]} {
    error "alnasl-scan: the planner wrote no plan"
  }
}

# Shift view checks of pass 2: every chained element has a clock arrival at
# both corners, and every hop between elements is timed for hold
proc ::alnasl::check_shift {chains figures} {
  set block [block]
  set arrival_fast [extract::keyed $figures arrival_fast 2]
  set arrival_slow [extract::keyed $figures arrival_slow 2]
  set hold_slack [extract::keyed $figures hold_slack 2]
  foreach chain $chains {
    lassign $chain index scan_in scan_out elements
    set previous ""
    foreach element $elements {
      lassign $element inst in out bits
      set master [[[$block findInst $inst] getMaster] getName]
      set clock [lindex [extract::element_pins $master] 0]
      if {![dict exists $arrival_fast [list $inst $clock]]
          || ![dict exists $arrival_slow [list $inst $clock]]} {
        error "alnasl-scan: no clock arrival: chain $index element $inst has no clock at $clock in the shift view"
      }
      if {$previous ne "" && ![dict exists $hold_slack [list $inst $in]]} {
        error "alnasl-scan: unconstrained hop: chain $index hop from $previous into $inst $in is not timed for hold in the shift view"
      }
      set previous $inst
    }
  }
}

# Hops short of the target, the port hops included
proc ::alnasl::hold_misses {chains figures target} {
  set figures [extract::port_hop_hold $figures $chains]
  set hold_slack [extract::keyed $figures hold_slack 2]
  set port_hold [extract::keyed $figures port_hold_slack 1]
  set misses 0
  foreach chain $chains {
    foreach element [lindex $chain 3] {
      lassign $element inst in
      if {[dict exists $hold_slack [list $inst $in]]
          && [dict get $hold_slack [list $inst $in]] < $target} {
        incr misses
      }
    }
    set port [lindex $chain 2]
    if {[dict exists $port_hold [list $port]] && [dict get $port_hold [list $port]] < $target} {
      incr misses
    }
  }
  return $misses
}

proc ::alnasl::write_snapshot {path spec stage figures chains sdc_file fast_files measured previous} {
  sdc::read_facts $sdc_file
  set lines [extract::header_lines $stage]
  # delay cells carry the SDC's data-path derate, as the flops' clk2q does
  set margins [dict create margins [views::margin_commands $sdc_file]]
  set derates [list [views::cell_derate $margins max] [views::cell_derate $margins min]]
  lappend lines {*}[extract::library_lines $spec $fast_files $derates]
  lappend lines {*}[extract::design_lines]
  lappend lines {*}[sdc::snapshot_lines]
  lappend lines {*}[extract::spec_lines $spec]
  lappend lines {*}[extract::timing_lines $figures]
  if {$measured} {
    lappend lines {*}[extract::measured_lines $figures $chains]
  }
  lappend lines {*}[extract::chain_lines $chains]
  lappend lines {*}[extract::previous_lines $previous]
  extract::write $path $lines
}

# One planner round: snapshot, plan, edits, legalization and the check that
# the chains built are the planned ones. A second round passes on the slacks
# measured on the first round's result, whose views it takes over when they
# hold the functional view as well.
proc ::alnasl::round {options spec pass suffix chains_before previous {result_views ""}} {
  set out [dict get $options -out]
  set stage [expr {$pass == 1 ? "place" : "cts"}]
  set work [file join $out views$suffix]
  set views [expr {$pass == 1 ? {func} : {func shift}}]

  if {$result_views ne ""} {
    lassign $result_views figures result_work
    file mkdir $work
    foreach path [glob -nocomplain -directory $result_work *] {
      file copy -force $path $work
    }
  } else {
    set figures [timed "timing views ($views)" {extract::measure $spec $stage $work $views}]
  }
  if {$pass == 2} {
    check_shift $chains_before $figures
  }
  set snapshot [file join $out snapshot$suffix.txt]
  timed "snapshot $snapshot" {
    write_snapshot $snapshot $spec $stage $figures $chains_before \
      [file join $work func.sdc] [views::corner_files fast] [expr {$suffix ne ""}] $previous
  }

  set plan_path [file join $out plan$suffix.txt]
  timed "planner" {run_planner [dict get $options -planner] $snapshot $plan_path}
  set plan [apply::read_plan $plan_path]
  apply::check_plan $plan $plan_path $pass $spec $previous [expr {$suffix eq ""}]

  timed "edits" {apply::run_edits $plan}
  timed "legalization" {apply::legalize [lmap cell [dict get $plan cells] {lindex $cell 0}]}
  set built [extract::read_chains $spec]
  apply::check_chains $plan $built
  return [list $plan $built]
}

proc ::alnasl::run_pass {options} {
  variable round_budget_s
  variable max_rounds
  set start [clock seconds]
  set block [block]
  set pass [dict get $options -pass]
  if {$pass ni {1 2}} {
    error "alnasl-scan: -pass must be 1 or 2"
  }
  foreach key {-spec -out} {
    if {[dict get $options $key] eq ""} {
      error "alnasl-scan: $key is required"
    }
  }
  set out [dict get $options -out]

  # Input checks that need no timer
  set spec [spec::read [dict get $options -spec]]
  spec::check_ports $spec
  set previous {}
  if {[dict get $options -previous] ne ""} {
    set previous [read_previous [dict get $options -previous]]
  }
  extract::check_placed
  timed "Liberty" {
    foreach path [views::corner_files slow] {
      liberty::load $path
    }
  }
  extract::option_cells $spec
  file mkdir $out
  set chains_before {}
  if {$pass == 2} {
    set chains_before [extract::read_chains $spec]
  }

  begin_edits
  lassign [round $options $spec $pass "" $chains_before $previous] plan built
  set hold_target [dict get $spec option hold_target_ps]
  set work [file join $out views_result]
  set stage [expr {$pass == 1 ? "place" : "cts"}]

  # The result's views take the functional view too while another round may follow, since that
  # round would time the same database again. The extra view runs beside the shift views.
  set result_views [expr {$pass == 2 && $max_rounds > 1 ? {func shift} : {shift}}]
  set measured [timed "timing views ($result_views)" {extract::measure $spec $stage $work $result_views}]
  if {$pass == 2} {
    check_shift $built $measured
    set misses [hold_misses $built $measured $hold_target]
    set first_plan $plan

    # Further rounds on measured slack while they still remove misses
    set number 1
    while {$misses > 0 && $number < $max_rounds} {
      if {[clock seconds] - $start >= $round_budget_s} {
        puts "alnasl-scan: $misses hops below the hold target, no time for another round"
        break
      }
      incr number
      puts "alnasl-scan: $misses hops below the hold target, planning round $number"
      set last_plan $plan
      lassign [round $options $spec $pass _$number $built $previous [list $measured $work]] plan built
      if {[llength [dict get $plan off]] == 0} {
        dict set plan off [dict get $first_plan off]
      }
      set plan [apply::merge_change $last_plan $plan]
      set result_views [expr {$number < $max_rounds ? {func shift} : {shift}}]
      set measured [timed "timing views ($result_views)" {extract::measure $spec $stage $work $result_views}]
      check_shift $built $measured
      set before $misses
      set misses [hold_misses $built $measured $hold_target]
      if {$misses >= $before} {
        break
      }
    }
    if {$misses > 0} {
      puts "alnasl-scan: $misses hops stay below the hold target"
    }
  }

  # Outputs, written only once every check has passed
  set measured [extract::port_hop_hold $measured $built]
  set measured_slacks [dict create \
    hold_slack [extract::keyed $measured hold_slack 2] \
    setup_slack [extract::keyed $measured setup_slack 2] \
    port_hold_slack [extract::keyed $measured port_hold_slack 1] \
    port_setup_slack [extract::keyed $measured port_setup_slack 1]]
  variable changes
  set design [$block getName]
  write_changes [file join $out changes.tcl] [list \
    "alnasl-scan $::alnasl::version change list, design $design, pass $pass" \
    "written by tcl/alnasl/edit.tcl; apply with alnasl_replay -changes FILE to the pass's input"]
  write_scandef [file join $out scan.def] $design $built
  write_report [file join $out report.txt] $design $pass $plan $built $measured_slacks \
    $changes $hold_target [expr {[llength $previous] > 0}]
  end_edits
  if {[dict get $options -odb] ne ""} {
    write_db [dict get $options -odb]
  }
  if {[dict get $options -verilog] ne ""} {
    write_verilog [dict get $options -verilog]
  }
  liberty::forget_raw
  variable undo_log {}
  puts "alnasl-scan: pass $pass done in [expr {[clock seconds] - $start}] s"
}

# SCANDEF of the chains in the database as it stands; nothing is changed
proc ::alnasl::trace {options} {
  foreach key {-spec -out} {
    if {[dict get $options $key] eq ""} {
      error "alnasl-scan: $key is required"
    }
  }
  foreach key {-pass -previous -odb -verilog -shuffle -changes} {
    if {[dict get $options $key] ne ""} {
      error "alnasl-scan: -trace takes no $key"
    }
  }
  if {[dict get $options -noedit]} {
    error "alnasl-scan: -trace and -noedit exclude each other"
  }
  set spec [spec::read [dict get $options -spec]]
  spec::check_ports $spec
  timed "Liberty" {
    foreach path [views::corner_files slow] {
      liberty::load $path
    }
  }
  set chains [extract::read_chains $spec "broken chain: " 1]
  set out [dict get $options -out]
  file mkdir $out
  write_scandef [file join $out scan.def] [[block] getName] $chains
  set flops 0
  foreach chain $chains {
    foreach element [lindex $chain 3] {
      incr flops [expr {[lindex $element 3] == 1}]
    }
  }
  puts "alnasl-scan: traced [llength $chains] chains of $flops flops into [file join $out scan.def]"
}

proc ::alnasl::failed {message} {
  if {![string match "alnasl-scan:*" $message]} {
    set message "alnasl-scan: internal error: $message"
  }
  return $message
}

proc ::alnasl_scan {args} {
  if {$args eq "-version"} {
    puts "alnasl-scan $::alnasl::version"
    return $::alnasl::version
  }
  set options [::alnasl::parse_args $args]
  if {[dict get $options -trace]} {
    try {
      ::alnasl::trace $options
    } on error {message} {
      error [::alnasl::failed $message]
    } finally {
      ::alnasl::liberty::forget_raw
    }
    return
  }
  if {[dict get $options -noedit]} {
    try {
      ::alnasl::noedit $options
    } on error {message} {
      error [::alnasl::failed $message]
    }
    return
  }
  try {
    ::alnasl::run_pass $options
  } on error {message info} {
    ::alnasl::undo_edits
    ::alnasl::end_edits
    ::alnasl::liberty::forget_raw
    if {[info exists ::env(ALNASL_DEBUG)]} {
      puts [dict get $info -errorinfo]
    }
    error [::alnasl::failed $message]
  }
}

proc ::alnasl_replay {args} {
  set options [::alnasl::parse_args $args]
  if {[dict get $options -changes] eq ""} {
    error "alnasl-scan: alnasl_replay needs -changes FILE"
  }
  ::alnasl::block
  set ::alnasl::journaling 1
  set ::alnasl::undo_log {}
  try {
    ::alnasl::replay_file [dict get $options -changes]
  } on error {message} {
    ::alnasl::undo_edits
    error [::alnasl::failed $message]
  } finally {
    ::alnasl::end_edits
  }
}
