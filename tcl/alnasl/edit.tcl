# Edit layer and change list of alnasl-scan

namespace eval ::alnasl {
  variable recording 0
  variable changes {}
  variable journaling 0
  variable undo_log {}
}

proc ::alnasl::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "alnasl-scan: no design is loaded"
  }
  return $block
}

proc ::alnasl::find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "alnasl-scan: unknown instance $name"
  }
  return $inst
}

proc ::alnasl::find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "alnasl-scan: unknown net $name"
  }
  return $net
}

proc ::alnasl::find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "alnasl-scan: instance $inst_name has no pin $pin"
  }
  return $iterm
}

proc ::alnasl::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "alnasl-scan: unknown master $name"
  }
  return $master
}

proc ::alnasl::net_name {net} {
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# Change list and undo log

proc ::alnasl::record {args} {
  variable recording
  variable changes
  if {$recording} {
    lappend changes [list alnasl::[lindex $args 0] {*}[lrange $args 1 end]]
  }
}

proc ::alnasl::journal {args} {
  variable journaling
  variable undo_log
  if {$journaling} {
    lappend undo_log $args
  }
}

proc ::alnasl::begin_edits {} {
  variable recording 1
  variable changes {}
  variable journaling 1
  variable undo_log {}
}

proc ::alnasl::end_edits {} {
  variable recording 0
  variable journaling 0
}

# Replays the undo log backwards. Instances removed by the plan come back
# with their master, place and connections, so the netlist is restored even
# though the database order of those instances changes.
proc ::alnasl::undo_edits {} {
  variable undo_log
  variable recording 0
  variable journaling 0
  foreach entry [lreverse $undo_log] {
    undo_one {*}$entry
  }
  set undo_log {}
}

proc ::alnasl::undo_one {kind args} {
  set block [block]
  switch -- $kind {
    inst_added {
      set inst [$block findInst [lindex $args 0]]
      if {$inst ne "NULL"} {
        odb::dbInst_destroy $inst
      }
    }
    net_added {
      set net [$block findNet [lindex $args 0]]
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    iterm {
      lassign $args inst_name pin net_name
      set iterm [[$block findInst $inst_name] findITerm $pin]
      if {$net_name eq ""} {
        $iterm disconnect
      } else {
        $iterm connect [$block findNet $net_name]
      }
    }
    bterm {
      lassign $args port net_name
      set bterm [$block findBTerm $port]
      if {$net_name eq ""} {
        $bterm disconnect
      } else {
        $bterm connect [$block findNet $net_name]
      }
    }
    placement {
      lassign $args inst_name x y orient status
      set inst [$block findInst $inst_name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
    master {
      lassign $args inst_name master
      [$block findInst $inst_name] swapMaster [[ord::get_db] findMaster $master]
    }
    inst_removed {
      lassign $args inst_name master x y orient status connections dont_touch
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [$block findNet $net_name]
      }
      if {$dont_touch} {
        $inst setDoNotTouch 1
      }
    }
    net_removed {
      lassign $args net_name sig_type
      set net [odb::dbNet_create $block $net_name]
      $net setSigType $sig_type
    }
  }
}

# Primitive edits

proc ::alnasl::add_inst {name master x y {orient R0}} {
  set block [block]
  if {[$block findInst $name] ne "NULL"} {
    error "alnasl-scan: instance $name exists"
  }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "alnasl-scan: cannot create instance $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  journal inst_added $name
  record add_inst $name $master $x $y $orient
  return $inst
}

proc ::alnasl::add_net {name} {
  set block [block]
  if {[$block findNet $name] ne "NULL"} {
    error "alnasl-scan: net $name exists"
  }
  set net [odb::dbNet_create $block $name]
  journal net_added $name
  record add_net $name
  return $net
}

proc ::alnasl::connect {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  journal iterm $inst_name $pin [net_name $old]
  record connect $inst_name $pin $net_name
}

proc ::alnasl::disconnect {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  journal iterm $inst_name $pin [net_name $old]
  record disconnect $inst_name $pin
}

proc ::alnasl::connect_port {port net_name} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "alnasl-scan: unknown port $port"
  }
  set net [find_net $net_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
  journal bterm $port [net_name $old]
  record connect_port $port $net_name
}

proc ::alnasl::move_inst {name x y {orient ""}} {
  set inst [find_inst $name]
  lassign [$inst getLocation] old_x old_y
  journal placement $name $old_x $old_y [$inst getOrient] [$inst getPlacementStatus]
  if {$orient ne ""} {
    $inst setOrient $orient
  } else {
    set orient [$inst getOrient]
  }
  $inst setLocation $x $y
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    $inst setPlacementStatus PLACED
  }
  record move_inst $name $x $y $orient
}

proc ::alnasl::remove_inst {name} {
  set inst [find_inst $name]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  lassign [$inst getLocation] x y
  journal inst_removed $name [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [$inst getPlacementStatus] $connections [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  record remove_inst $name
}

proc ::alnasl::remove_net {name} {
  set net [find_net $name]
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "alnasl-scan: net $name still has connections"
  }
  journal net_removed $name [$net getSigType]
  odb::dbNet_destroy $net
  record remove_net $name
}

proc ::alnasl::swap_master {name master} {
  set inst [find_inst $name]
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster [find_master $master]]} {
    error "alnasl-scan: cannot swap $name to $master"
  }
  journal master $name $old
  record swap_master $name $master
}

# Change list file

proc ::alnasl::write_changes {path header} {
  variable changes
  set out [open $path w]
  foreach line $header {
    puts $out "# $line"
  }
  foreach line $changes {
    puts $out $line
  }
  close $out
}

# The change list is run in a safe interpreter that knows only the edit
# commands, so a stray line cannot reach the rest of OpenROAD.
proc ::alnasl::replay_file {path} {
  set child [interp create -safe]
  $child eval {namespace eval alnasl {}}
  foreach command {add_inst add_net connect disconnect connect_port move_inst
                   remove_inst remove_net swap_master} {
    $child alias alnasl::$command ::alnasl::$command
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set number 0
  try {
    foreach line $lines {
      incr number
      if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
      }
      $child eval $line
    }
  } on error {message} {
    regsub {^alnasl-scan:\s*} $message "" message
    error "alnasl-scan: change list $path line $number: $message"
  } finally {
    interp delete $child
  }
}
