# Chain spec reader

namespace eval ::alnasl::spec {
  variable data
  variable options {
    channel_min_um 10
    channel_penalty_um 30
    route_margin 1.2
    slack_margin_ps 20
    hold_target_ps 20
    lockup_rise DLLx1
    lockup_fall DHLx1
    delay_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  }
  # Options whose default is the planner's own, passed on only when the spec sets them
  variable planner_options {change_cost_um move_cost_um}
  variable commands {
    set_scan_chain_count set_scan_ports set_scan_enable set_test_mode
    set_shift_case set_shift_period set_scan_mix set_scan_exclude
    set_scan_dont_touch set_scan_synchronizer set_scan_option
  }
}

proc ::alnasl::spec::fail {message} {
  error "alnasl-scan: chain spec: $message"
}

proc ::alnasl::spec::parse_flags {command arguments flags} {
  set result {}
  set rest {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[dict exists $flags $word]} {
      if {[dict get $flags $word]} {
        if {$i + 1 >= [llength $arguments]} {
          fail "$command: $word needs a value"
        }
        dict set result $word [lindex $arguments [incr i]]
      } else {
        dict set result $word 1
      }
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      fail "$command: unknown option $word"
    } else {
      lappend rest $word
    }
  }
  return [list $result $rest]
}

proc ::alnasl::spec::positional {command rest count} {
  if {[llength $rest] != $count} {
    fail "$command takes $count argument(s), got [llength $rest]"
  }
  return $rest
}

proc ::alnasl::spec::set_scan_chain_count {args} {
  variable data
  lassign [positional set_scan_chain_count $args 1] count
  if {![string is integer -strict $count] || $count < 1} {
    fail "set_scan_chain_count: $count is not a positive integer"
  }
  dict set data chains $count
}

proc ::alnasl::spec::set_scan_ports {args} {
  variable data
  lassign [parse_flags set_scan_ports $args {-in 1 -out 1}] flags rest
  positional set_scan_ports $rest 0
  foreach flag {-in -out} {
    if {![dict exists $flags $flag]} {
      fail "set_scan_ports needs $flag"
    }
  }
  dict set data scan_in [dict get $flags -in]
  dict set data scan_out [dict get $flags -out]
}

proc ::alnasl::spec::set_scan_enable {args} {
  variable data
  lassign [positional set_scan_enable $args 1] port
  dict set data scan_enable $port
}

proc ::alnasl::spec::set_test_mode {args} {
  variable data
  lassign [positional set_test_mode $args 1] port
  dict set data test_mode $port
}

proc ::alnasl::spec::set_shift_case {args} {
  variable data
  lassign [positional set_shift_case $args 2] port value
  if {$value ni {0 1}} {
    fail "set_shift_case: value $value is not 0 or 1"
  }
  dict lappend data case $port $value
}

proc ::alnasl::spec::set_shift_period {args} {
  variable data
  lassign [positional set_shift_period $args 1] period
  if {![string is double -strict $period] || $period <= 0} {
    fail "set_shift_period: $period is not a positive time"
  }
  dict set data shift_period $period
}

proc ::alnasl::spec::set_scan_mix {args} {
  variable data
  lassign [parse_flags set_scan_mix $args {-classes 1 -all 0}] flags rest
  positional set_scan_mix $rest 0
  if {[dict exists $flags -all]} {
    dict set data mix_all 1
    return
  }
  if {![dict exists $flags -classes]} {
    fail "set_scan_mix needs -classes or -all"
  }
  foreach class [dict get $flags -classes] {
    if {![regexp {^[^/\s]+/(rise|fall)$} $class]} {
      fail "set_scan_mix: class $class is not CLOCKPORT/rise or CLOCKPORT/fall"
    }
  }
  dict lappend data mix [dict get $flags -classes]
}

proc ::alnasl::spec::instance_with_reason {command arguments key} {
  variable data
  lassign [parse_flags $command $arguments {-inst 1 -reason 1}] flags rest
  positional $command $rest 0
  foreach flag {-inst -reason} {
    if {![dict exists $flags $flag]} {
      fail "$command needs $flag"
    }
  }
  dict lappend data $key [list [dict get $flags -inst] [dict get $flags -reason]]
}

proc ::alnasl::spec::set_scan_exclude {args} {
  instance_with_reason set_scan_exclude $args exclude
}

proc ::alnasl::spec::set_scan_dont_touch {args} {
  instance_with_reason set_scan_dont_touch $args dont_touch
}

proc ::alnasl::spec::set_scan_synchronizer {args} {
  variable data
  lassign [parse_flags set_scan_synchronizer $args {-inst 1}] flags rest
  positional set_scan_synchronizer $rest 0
  if {![dict exists $flags -inst]} {
    fail "set_scan_synchronizer needs -inst"
  }
  dict lappend data synchronizer [dict get $flags -inst]
}

proc ::alnasl::spec::set_scan_option {args} {
  variable data
  variable options
  variable planner_options
  lassign [positional set_scan_option $args 2] name value
  if {![dict exists $options $name] && $name ni $planner_options} {
    fail "set_scan_option: unknown option $name"
  }
  if {$name in {channel_min_um channel_penalty_um route_margin slack_margin_ps hold_target_ps
                change_cost_um move_cost_um}
      && ![string is double -strict $value]} {
    fail "set_scan_option: $name takes a number, got $value"
  }
  dict set data option $name $value
}

# The spec runs in a safe interpreter stripped of every command but the
# spec's own, so any other command (set, source, get_ports) is an error.
proc ::alnasl::spec::read {path} {
  variable data
  variable options
  variable commands
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set text [::read $file]
  close $file

  set data [dict create chains 0 scan_in {} scan_out {} scan_enable "" test_mode "" \
              case {} shift_period "" mix {} mix_all 0 exclude {} dont_touch {} \
              synchronizer {} option $options]

  set child [interp create -safe]
  foreach command [$child eval {info commands}] {
    if {$command ni {rename}} {
      $child eval [list rename $command {}]
    }
  }
  foreach command $commands {
    $child alias $command ::alnasl::spec::$command
  }
  $child eval {rename rename {}}
  try {
    $child eval $text
  } on error {message} {
    if {[regexp {^invalid command name "(.*)"$} $message -> name]} {
      fail "unknown command $name in $path"
    }
    if {![string match "alnasl-scan:*" $message]} {
      fail "$path: $message"
    }
    error $message
  } finally {
    interp delete $child
  }

  if {[dict get $data chains] == 0} {
    fail "set_scan_chain_count is missing"
  }
  foreach key {scan_enable test_mode shift_period} {
    if {[dict get $data $key] eq ""} {
      fail "set_$key is missing"
    }
  }
  return $data
}

# Scan enable and test mode are 1 in shift on top of the listed constants.
proc ::alnasl::spec::shift_case {spec} {
  set case [dict create [dict get $spec scan_enable] 1 [dict get $spec test_mode] 1]
  foreach {port value} [dict get $spec case] {
    dict set case $port $value
  }
  return $case
}

proc ::alnasl::spec::check_ports {spec} {
  set block [::alnasl::block]
  set ports [concat [dict get $spec scan_in] [dict get $spec scan_out] \
               [dict keys [shift_case $spec]]]
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "alnasl-scan: unknown port $port"
    }
  }
  set count [dict get $spec chains]
  set ins [llength [dict get $spec scan_in]]
  set outs [llength [dict get $spec scan_out]]
  if {$ins != $outs || $ins != $count} {
    error "alnasl-scan: port count: $ins scan-in and $outs scan-out ports for $count chains"
  }
}
