# Readers of the port-hop tests: snapshot and plan lines, delay cells on port hops, view figures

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

# Delay cells that a plan's connect lines put before a scan-out port; a new port buffer on the
# way is passed and not listed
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
      if {$pin eq "Y" && $on eq $net && ([string match scan_hold_* $inst] || [string match scan_port_* $inst])} {
        set driver $inst
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match scan_hold_* $driver]} {
      set cells [linsert $cells 0 $driver]
    }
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

# The last figure of a view line of one kind and name
proc figure {path kind name} {
  if {![file exists $path]} {
    return ""
  }
  foreach line [split [read_file $path] \n] {
    if {[lindex $line 0] eq $kind && [lindex $line 1] eq $name} {
      return [lindex $line end]
    }
  }
  return ""
}
