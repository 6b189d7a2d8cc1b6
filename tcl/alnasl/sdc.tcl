# Facts from the functional SDC

namespace eval ::alnasl::sdc {
  variable input_delays {}
  variable unrelated {}
  variable async_from {}
  variable ignored {}
}

# Object queries are answered by OpenSTA itself, so patterns and escapes
# mean what they mean to the timer.
proc ::alnasl::sdc::query {kind args} {
  set patterns {}
  foreach arg $args {
    if {![string match -* $arg]} {
      lappend patterns {*}$arg
    }
  }
  set result {}
  foreach pattern $patterns {
    switch -- $kind {
      port {
        set objects [get_ports -quiet $pattern]
      }
      clock {
        set objects [get_clocks -quiet $pattern]
      }
      pin {
        set objects [get_pins -quiet $pattern]
      }
      cell {
        set objects [get_cells -quiet $pattern]
      }
    }
    foreach object $objects {
      lappend result [list $kind [get_full_name $object]]
    }
  }
  return $result
}

proc ::alnasl::sdc::flatten {objects} {
  set result {}
  foreach object $objects {
    if {[llength $object] == 2 && [lindex $object 0] in {port clock pin cell}} {
      lappend result $object
    } else {
      lappend result {*}[flatten $object]
    }
  }
  return $result
}

proc ::alnasl::sdc::options {arguments flags} {
  set result {}
  set rest {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[dict exists $flags $word]} {
      if {[dict get $flags $word]} {
        dict lappend result $word {*}[flatten [list [lindex $arguments [incr i]]]]
      } else {
        dict set result $word 1
      }
    } else {
      lappend rest $word
    }
  }
  return [list $result $rest]
}

proc ::alnasl::sdc::names {objects kind} {
  set result {}
  foreach object $objects {
    if {[lindex $object 0] eq $kind} {
      lappend result [lindex $object 1]
    }
  }
  return $result
}

proc ::alnasl::sdc::add_pair {a b} {
  variable unrelated
  if {$a eq $b} {
    return
  }
  set pair [lsort [list $a $b]]
  if {$pair ni $unrelated} {
    lappend unrelated $pair
  }
}

proc ::alnasl::sdc::set_input_delay {args} {
  variable input_delays
  lassign [options $args {-clock 1 -reference_pin 1 -add_delay 0 -rise 0 -fall 0 -max 0
                          -min 0 -clock_fall 0 -network_latency_included 0
                          -source_latency_included 0}] flags rest
  foreach port [names [flatten [lrange $rest 1 end]] port] {
    dict set input_delays $port 1
  }
}

proc ::alnasl::sdc::set_clock_groups {args} {
  set groups {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-group"} {
      lappend groups [names [flatten [list [lindex $args [incr i]]]] clock]
    } elseif {$word eq "-name"} {
      incr i
    }
  }
  if {[llength $groups] == 1} {
    set others {}
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      if {$name ni [lindex $groups 0]} {
        lappend others $name
      }
    }
    lappend groups $others
  }
  foreach first $groups {
    foreach second $groups {
      if {$first eq $second} {
        continue
      }
      foreach a $first {
        foreach b $second {
          add_pair $a $b
        }
      }
    }
  }
}

# A path exception counts for asynchrony when it removes or bounds setup
proc ::alnasl::sdc::exception {command args} {
  variable async_from
  lassign [options $args {-from 1 -to 1 -through 1 -rise_from 1 -fall_from 1
                               -rise_to 1 -fall_to 1 -rise_through 1 -fall_through 1
                               -setup 0 -hold 0 -rise 0 -fall 0 -ignore_clock_latency 0
                               -comment 1 -reset_path 0 -probe 0}] flags rest
  if {[dict exists $flags -hold] && ![dict exists $flags -setup]} {
    return
  }
  if {$command eq "set_max_delay" && ![dict exists $flags -ignore_clock_latency]} {
    set from_ports {}
    foreach key {-from -rise_from -fall_from} {
      if {[dict exists $flags $key]} {
        lappend from_ports {*}[names [dict get $flags $key] port]
      }
    }
    foreach port $from_ports {
      dict set async_from $port 1
    }
    return
  }
  set from {}
  set to {}
  foreach key {-from -rise_from -fall_from} {
    if {[dict exists $flags $key]} {
      lappend from {*}[dict get $flags $key]
    }
  }
  foreach key {-to -rise_to -fall_to} {
    if {[dict exists $flags $key]} {
      lappend to {*}[dict get $flags $key]
    }
  }
  foreach port [names $from port] {
    dict set async_from $port 1
  }
  foreach a [names $from clock] {
    foreach b [names $to clock] {
      add_pair $a $b
    }
  }
}

proc ::alnasl::sdc::read_facts {path} {
  variable input_delays {}
  variable unrelated {}
  variable async_from {}
  set file [open $path]
  set text [read $file]
  close $file

  set child [interp create -safe]
  $child alias get_ports ::alnasl::sdc::query port
  $child alias get_clocks ::alnasl::sdc::query clock
  $child alias get_pins ::alnasl::sdc::query pin
  $child alias get_cells ::alnasl::sdc::query cell
  $child alias set_input_delay ::alnasl::sdc::set_input_delay
  $child alias set_clock_groups ::alnasl::sdc::set_clock_groups
  $child alias set_false_path ::alnasl::sdc::exception set_false_path
  $child alias set_max_delay ::alnasl::sdc::exception set_max_delay
  $child eval {proc unknown {args} {return ""}}
  try {
    $child eval $text
  } on error {message} {
    error "alnasl-scan: functional SDC: $message"
  } finally {
    interp delete $child
  }
}

# Clock, asynchronous clock and asynchronous input lines of the snapshot
proc ::alnasl::sdc::snapshot_lines {} {
  variable input_delays
  variable unrelated
  variable async_from
  set lines {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set ports {}
    foreach source [get_property $clock sources] {
      if {[sta::Pin_is_top_level_port $source]} {
        lappend ports [get_full_name $source]
      }
    }
    lappend clock_ports {*}$ports
    set period [format %.6g [get_property $clock period]]
    lappend lines [list clock [get_full_name $clock] $period {*}$ports]
  }
  foreach pair [lsort $unrelated] {
    lappend lines [list async_clocks {*}$pair]
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    if {![dict exists $input_delays $name] || [dict exists $async_from $name]} {
      lappend lines [list async_input $name]
    }
  }
  return $lines
}
