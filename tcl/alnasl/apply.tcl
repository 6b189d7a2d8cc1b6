# Plan reader and applier

namespace eval ::alnasl::apply {
  variable field_counts {
    alnasl-plan {1 1} design {1 1} pass {1 1} chain {3 3} elem {6 6}
    cell {5 5} net {1 1} connect {3 3} disconnect {2 2} remove {1 1}
    off {2 3} hop {7 7} stat {2 -1}
    survivor {3 3} moved {4 4} added {3 3} gone {3 3} broken {4 4} change {15 15}
  }
  variable roles {lockup scan_lockup_ hold scan_hold_ buffer scan_buffer_ port scan_port_}

  # Netlist drop figures
  variable change_keys {survivors_kept moved_in moved_out added gone hops_survivors hops_kept}
  variable gone_reasons {not_found synchronizer dont_touch no_scan_cell clock_uncontrolled
                         shift_uncontrolled excluded}
  variable broken_reasons {gone class balance added limit slack wire hold}
  variable pass_broken_reasons {
    1 {gone class balance added limit slack wire}
    2 {added limit slack wire hold}
  }
  variable move_reasons {1 {balance wire} 2 {wire hold}}
  variable required_stats {
    1 {previous_flops matched survivors survivors_kept balance_moves balance_minimum added class
       hops_previous hops_survivors hops_kept cost_um}
    2 {previous_flops matched survivors survivors_kept balance_moves balance_minimum moves added
       class hops_previous hops_survivors hops_kept hops_kept_before cost_um}
  }
  # figures that only a pass-2 round gives
  variable second_stats {hops_kept_before hops_rejoined}
}

proc ::alnasl::apply::fail {path number message} {
  error "alnasl-scan: bad snapshot or plan: $path line $number: $message"
}

# Fields are separated by spaces; a "..." field or key="..." may hold spaces
proc ::alnasl::apply::split_line {line} {
  set fields {}
  foreach field [regexp -all -inline {[^\s"]*"[^"]*"|\S+} $line] {
    if {[string index $field 0] eq "#"} {
      break
    }
    lappend fields $field
  }
  return $fields
}

proc ::alnasl::apply::unquote {text} {
  if {[string index $text 0] eq "\"" && [string index $text end] eq "\""} {
    return [string range $text 1 end-1]
  }
  return $text
}

proc ::alnasl::apply::read_plan {path} {
  variable field_counts
  if {![file readable $path]} {
    error "alnasl-scan: bad snapshot or plan: cannot read $path"
  }
  set file [open $path]
  set number 0
  set plan [dict create chains {} elems {} edits {} cells {} off {} hops {} stats {} \
              design "" pass "" survivors {} moved {} added {} gone {} broken {} \
              changes {} change_stats {}]
  set seen_header 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split_line $line]
    if {[llength $fields] == 0} {
      continue
    }
    set keyword [lindex $fields 0]
    set values [lrange $fields 1 end]
    if {![dict exists $field_counts $keyword]} {
      close $file
      fail $path $number "unknown keyword $keyword"
    }
    lassign [dict get $field_counts $keyword] low high
    if {[llength $values] < $low || ($high >= 0 && [llength $values] > $high)} {
      close $file
      fail $path $number "$keyword takes $low fields, got [llength $values]"
    }
    if {!$seen_header && $keyword ne "alnasl-plan"} {
      close $file
      fail $path $number "the plan must start with alnasl-plan"
    }
    switch -- $keyword {
      alnasl-plan {
        if {$values ne "1"} {
          close $file
          fail $path $number "unsupported plan version $values"
        }
        set seen_header 1
      }
      design { dict set plan design [lindex $values 0] }
      pass { dict set plan pass [lindex $values 0] }
      chain { dict lappend plan chains $values }
      elem { dict lappend plan elems $values }
      cell {
        dict lappend plan edits [list cell $number {*}$values]
        dict lappend plan cells $values
      }
      net - connect - disconnect - remove {
        dict lappend plan edits [list $keyword $number {*}$values]
      }
      off {
        lassign $values inst reason detail
        dict lappend plan off [list $inst $reason [unquote $detail]]
      }
      hop { dict lappend plan hops $values }
      stat {
        dict lappend plan stats $values
        if {[string match change_* [lindex $values 0]]} {
          dict lappend plan change_stats [list $number {*}$values]
        }
      }
      survivor { dict lappend plan survivors [list $number {*}$values] }
      moved { dict lappend plan moved [list $number {*}$values] }
      added { dict lappend plan added [list $number {*}$values] }
      gone { dict lappend plan gone [list $number {*}$values] }
      broken { dict lappend plan broken [list $number {*}$values] }
      change { dict lappend plan changes [list $number {*}$values] }
    }
  }
  close $file
  if {!$seen_header} {
    fail $path $number "empty plan"
  }
  return $plan
}

# Checks every edit of the plan against the database before anything is
# changed, following the names that earlier lines create or remove.
proc ::alnasl::apply::check_plan {plan path pass spec {previous {}} {need_change 1}} {
  variable roles
  set block [::alnasl::block]
  set db [ord::get_db]
  if {[dict get $plan design] ne [$block getName]} {
    fail $path 0 "design [dict get $plan design] is not [$block getName]"
  }
  if {[dict get $plan pass] ne $pass} {
    fail $path 0 "pass [dict get $plan pass] is not $pass"
  }
  set new_insts {}
  set removed {}
  set new_nets {}
  set tie_nets {}
  foreach edit [dict get $plan edits] {
    set values [lassign $edit keyword number]
    switch -- $keyword {
      cell {
        lassign $values name master x y role
        if {![dict exists $roles $role]} {
          fail $path $number "unknown role $role"
        }
        if {![string match [dict get $roles $role]* $name]} {
          fail $path $number "a $role cell must be named [dict get $roles $role]*"
        }
        if {[$db findMaster $master] eq "NULL"} {
          fail $path $number "unknown master $master"
        }
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
          fail $path $number "location $x $y is not in database units"
        }
        if {([$block findInst $name] ne "NULL" && ![dict exists $removed $name])
            || [dict exists $new_insts $name]} {
          fail $path $number "instance $name exists"
        }
        dict set new_insts $name $master
        dict unset removed $name
      }
      net {
        lassign $values name
        if {![string match scan_net_* $name]} {
          fail $path $number "a new net must be named scan_net_*"
        }
        if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
          fail $path $number "net $name exists"
        }
        dict set new_nets $name 1
      }
      connect - disconnect {
        lassign $values inst pin net
        if {$inst eq "@"} {
          if {$keyword eq "disconnect"} {
            fail $path $number "a port cannot be disconnected alone"
          }
          if {[$block findBTerm $pin] eq "NULL"} {
            fail $path $number "unknown port $pin"
          }
        } else {
          set master [inst_master $block $inst $new_insts $removed]
          if {$master eq ""} {
            fail $path $number "unknown instance $inst"
          }
          if {[[$db findMaster $master] findMTerm $pin] eq "NULL"} {
            fail $path $number "$master has no pin $pin"
          }
        }
        if {$keyword eq "connect" && [$block findNet $net] eq "NULL"
            && ![dict exists $new_nets $net]} {
          fail $path $number "unknown net $net"
        }
      }
      remove {
        lassign $values inst
        if {[inst_master $block $inst $new_insts $removed] eq ""} {
          fail $path $number "unknown instance $inst"
        }
        if {![string match scan_* $inst]} {
          set pin [tie_output [$block findInst $inst]]
          if {$pin eq ""} {
            fail $path $number "only cells added by this tool and tie cells may be removed, not $inst"
          }
          if {[[$block findInst $inst] isDoNotTouch]} {
            fail $path $number "tie cell $inst is dont_touch"
          }
          set net [[[$block findInst $inst] findITerm $pin] getNet]
          if {$net ne "NULL"} {
            dict set tie_nets [$net getName] [list $inst $number]
          }
        }
        dict set removed $inst 1
        dict unset new_insts $inst
      }
    }
  }
  check_tie_loads $plan $path $block $tie_nets $removed

  # Chains of the plan must use the spec's ports
  set ports [lmap a [dict get $spec scan_in] b [dict get $spec scan_out] {list $a $b}]
  foreach chain [dict get $plan chains] {
    lassign $chain index scan_in scan_out
    if {![string is integer -strict $index] || $index < 0
        || $index >= [dict get $spec chains]} {
      fail $path 0 "chain $index is out of range"
    }
    if {[list $scan_in $scan_out] ne [lindex $ports $index]} {
      fail $path 0 "chain $index does not run from [lindex $ports $index 0] to [lindex $ports $index 1]"
    }
  }
  check_change $plan $path $pass $spec $previous $need_change
}

proc ::alnasl::apply::index_in {value count} {
  return [expr {[string is integer -strict $value] && $value >= 0 && $value < $count}]
}

proc ::alnasl::apply::count_value {value} {
  return [expr {[string is integer -strict $value] && $value >= 0}]
}

# Change figures of a netlist drop. They come only with previous chains, and
# then the first round's plan must give a change line for every chain and
# the stats that the report totals. A pass-2 round lists only the moves and
# breaks that it made against the chains as built, which the database still
# holds while the plan is checked.
proc ::alnasl::apply::check_change {plan path pass spec previous need_change} {
  variable change_keys
  variable gone_reasons
  variable broken_reasons
  variable pass_broken_reasons
  variable move_reasons
  variable required_stats
  variable second_stats
  set block [::alnasl::block]
  set chains [dict get $spec chains]
  set previous_count [llength $previous]
  set previous_flops {}
  set previous_hops {}
  set index 0
  foreach chain $previous {
    set before ""
    foreach inst [lindex $chain 2] {
      dict set previous_flops $inst $index
      if {$before ne ""} {
        dict set previous_hops [list $index $before $inst] 1
      }
      set before $inst
    }
    incr index
  }
  if {$previous_count == 0} {
    foreach key {survivors moved added gone broken changes change_stats} {
      if {[llength [dict get $plan $key]] > 0} {
        set number [lindex [dict get $plan $key] 0 0]
        fail $path $number "change figures without previous chains"
      }
    }
    return
  }

  # flops of the plan's chains and, in pass 2, of the chains as built, with the
  # flop that follows each one
  set planned {}
  set planned_next {}
  set before ""
  set before_chain ""
  foreach elem [dict get $plan elems] {
    lassign $elem chain inst in out bits
    dict set planned $inst $chain
    if {$bits == 0} {
      continue
    }
    if {$before ne "" && $before_chain eq $chain} {
      dict set planned_next $before $inst
    }
    set before $inst
    set before_chain $chain
  }
  set built {}
  set built_next {}
  if {$pass == 2} {
    foreach chain [::alnasl::extract::read_chains $spec] {
      set before ""
      foreach element [lindex $chain 3] {
        lassign $element inst in out bits
        if {$bits == 0} {
          continue
        }
        dict set built $inst [lindex $chain 0]
        if {$before ne ""} {
          dict set built_next $before $inst
        }
        set before $inst
      }
    }
  }

  set survivors {}
  foreach entry [dict get $plan survivors] {
    lassign $entry number inst from to
    dict set survivors $inst 1
    if {[$block findInst $inst] eq "NULL"} {
      fail $path $number "survivor $inst is no instance"
    }
    if {![dict exists $previous_flops $inst] || [dict get $previous_flops $inst] ne $from} {
      fail $path $number "survivor $inst is not on previous chain $from"
    }
    if {![dict exists $planned $inst] || [dict get $planned $inst] ne $to} {
      fail $path $number "survivor $inst is not on chain $to of the plan"
    }
  }
  set moved {}
  foreach entry [dict get $plan moved] {
    lassign $entry number inst from to reason
    if {[$block findInst $inst] eq "NULL" || ![dict exists $previous_flops $inst]} {
      fail $path $number "moved $inst is no previous flop of the design"
    }
    if {[dict exists $moved $inst]} {
      fail $path $number "moved $inst a second time"
    }
    dict set moved $inst 1
    if {![index_in $from $chains] || ![index_in $to $chains] || $from == $to} {
      fail $path $number "moved $inst: chains $from and $to are not two chains"
    }
    if {![dict exists $planned $inst] || [dict get $planned $inst] ne $to} {
      fail $path $number "moved $inst is not on chain $to of the plan"
    }
    if {$pass == 1 && [dict get $previous_flops $inst] ne $from} {
      fail $path $number "moved $inst is not from its previous chain $from"
    }
    if {$pass == 2 && (![dict exists $built $inst] || [dict get $built $inst] ne $from)} {
      fail $path $number "moved $inst is not from chain $from as built"
    }
    if {$reason ni [dict get $move_reasons $pass]} {
      fail $path $number "moved $inst: $reason is no reason of pass $pass"
    }
  }
  foreach entry [dict get $plan added] {
    lassign $entry number inst to kind
    if {[$block findInst $inst] eq "NULL"} {
      fail $path $number "added $inst is no instance"
    }
    if {![dict exists $planned $inst] || [dict get $planned $inst] ne $to} {
      fail $path $number "added $inst is not on chain $to of the plan"
    }
    if {$kind ni {new class}} {
      fail $path $number "added $inst: $kind is not new or class"
    }
    if {($kind eq "class") != [dict exists $previous_flops $inst]} {
      fail $path $number "added $inst: $kind is given for a flop that is[expr {$kind eq "class" ? " not" : ""}] on a previous chain"
    }
  }
  foreach entry [dict get $plan gone] {
    lassign $entry number inst from reason
    if {![dict exists $previous_flops $inst] || [dict get $previous_flops $inst] ne $from} {
      fail $path $number "gone $inst is not on previous chain $from"
    }
    if {$reason ni $gone_reasons} {
      fail $path $number "gone $inst: unknown reason $reason"
    }
  }
  set allowed [dict get $pass_broken_reasons $pass]
  set broken_by {}
  set broken_seen {}
  foreach entry [dict get $plan broken] {
    lassign $entry number from driver load reason
    set hop [list $from $driver $load]
    if {![dict exists $previous_hops $hop]} {
      fail $path $number "broken hop $driver $load is no hop of previous chain $from"
    }
    if {[dict exists $broken_seen $hop]} {
      fail $path $number "broken hop $driver $load a second time"
    }
    dict set broken_seen $hop 1
    if {$reason ni $allowed} {
      fail $path $number "broken hop $driver $load: $reason is no reason of pass $pass"
    }
    # only a hop between two survivors can be kept
    if {[dict exists $survivors $driver] && [dict exists $survivors $load]
        && [dict exists $planned_next $driver] && [dict get $planned_next $driver] eq $load} {
      fail $path $number "broken hop $driver $load is kept in the plan's chains"
    }
    if {$pass == 2 && !([dict exists $built_next $driver] && [dict get $built_next $driver] eq $load)} {
      fail $path $number "broken hop $driver $load was not kept in the chains as built"
    }
    dict incr broken_by $reason
  }

  set seen {}
  foreach entry [dict get $plan changes] {
    set values [lassign $entry number index]
    if {![index_in $index $chains]} {
      fail $path $number "change line of chain $index, which is out of range"
    }
    if {[dict exists $seen $index]} {
      fail $path $number "a second change line of chain $index"
    }
    dict set seen $index 1
    foreach {key value} $values expected $change_keys {
      if {$key ne $expected} {
        fail $path $number "change line gives $key where $expected was expected"
      }
      if {![count_value $value]} {
        fail $path $number "change $key $value is not a count"
      }
    }
  }

  set stats {}
  foreach entry [dict get $plan change_stats] {
    set values [lassign $entry number name]
    if {[llength $values] != 1} {
      fail $path $number "stat $name takes one value"
    }
    set value [lindex $values 0]
    set key [string range $name 7 end]
    if {$key in {cost_um move_cost_um}} {
      if {![string is double -strict $value] || $value < 0} {
        fail $path $number "stat $name $value is not a length"
      }
    } elseif {![count_value $value]} {
      fail $path $number "stat $name $value is not a count"
    } elseif {([regexp {^gone_(.+)$} $key -> code] && $code ni $gone_reasons)
              || ([regexp {^broken_(.+)$} $key -> code] && $code ni $broken_reasons)} {
      fail $path $number "stat $name names an unknown reason"
    } elseif {$pass == 1 && $key in $second_stats} {
      fail $path $number "stat $name belongs to pass 2"
    }
    if {[dict exists $stats $key]} {
      fail $path $number "a second stat $name"
    }
    dict set stats $key $value
  }

  if {!$need_change && [llength [dict get $plan changes]] == 0
      && [dict size $stats] == 0} {
    return
  }
  foreach index [::alnasl::range $chains] {
    if {![dict exists $seen $index]} {
      fail $path 0 "no change line of chain $index, though previous chains were given"
    }
  }
  foreach key [dict get $required_stats $pass] {
    if {![dict exists $stats $key]} {
      fail $path 0 "no stat change_$key, though previous chains were given"
    }
  }

  # the stats count the plan's own lines, so a reason of the other pass stays at zero
  set by_reason {balance 0 wire 0 hold 0}
  foreach entry [dict get $plan moved] {
    dict incr by_reason [lindex $entry end]
  }
  if {$pass == 1} {
    set counted [list balance_moves [dict get $by_reason balance]]
    if {[dict exists $stats moves] || [dict get $by_reason wire] > 0} {
      lappend counted moves [dict get $by_reason wire]
    }
  } else {
    set counted [list moves [llength [dict get $plan moved]]]
  }
  foreach reason $broken_reasons {
    set count [expr {[dict exists $broken_by $reason] ? [dict get $broken_by $reason] : 0}]
    if {[dict exists $stats broken_$reason] || $count > 0} {
      lappend counted broken_$reason $count
    }
  }
  foreach {key count} $counted {
    if {![dict exists $stats $key] || [dict get $stats $key] != $count} {
      fail $path 0 "stat change_$key is [expr {[dict exists $stats $key] ? [dict get $stats $key] : {missing}}], the plan's lines give $count"
    }
  }
}

# Stats that count a round's own lines, so that they add up over the rounds
proc ::alnasl::apply::round_count {name} {
  return [expr {$name in {change_moves change_hops_rejoined} || [string match change_broken_* $name]}]
}

# Change figures of the pass after a further round of pass 2. The moved and
# broken lines of every round are kept in turn and their counts add up, the
# kept hops of the chains as built and the balance moves are those that the
# first round found, and every other figure is the latest round's, or the
# earlier one's where the latest gives none.
proc ::alnasl::apply::merge_change {earlier later} {
  set result $later
  foreach key {moved broken} {
    dict set result $key [concat [dict get $earlier $key] [dict get $later $key]]
  }
  foreach key {survivors added gone changes} {
    if {[llength [dict get $later $key]] == 0} {
      dict set result $key [dict get $earlier $key]
    }
  }
  if {[llength [dict get $later change_stats]] == 0} {
    dict set result change_stats [dict get $earlier change_stats]
    return $result
  }
  set first {}
  foreach entry [dict get $earlier change_stats] {
    dict set first [lindex $entry 1] [lindex $entry 2]
  }
  set merged {}
  set given {}
  foreach entry [dict get $later change_stats] {
    lassign $entry number name value
    if {[round_count $name]} {
      if {[dict exists $first $name]} {
        set value [expr {$value + [dict get $first $name]}]
      }
    } elseif {$name in {change_hops_kept_before change_balance_moves} && [dict exists $first $name]} {
      set value [dict get $first $name]
    }
    lappend merged [list $number $name $value]
    dict set given $name 1
  }
  # a count that only the earlier rounds gave
  foreach entry [dict get $earlier change_stats] {
    set name [lindex $entry 1]
    if {[round_count $name] && ![dict exists $given $name]} {
      lappend merged $entry
    }
  }
  dict set result change_stats $merged
  return $result
}

# Output pin of a tie cell (no input, one output whose function is a
# constant), or "" for any other instance
proc ::alnasl::apply::tie_output {inst} {
  set master [[$inst getMaster] getName]
  if {![::alnasl::liberty::has_cell $master]
      || [llength [::alnasl::liberty::inputs $master]] > 0} {
    return ""
  }
  set outputs [::alnasl::liberty::outputs $master]
  if {[llength $outputs] != 1} {
    return ""
  }
  set facts [::alnasl::liberty::pin $master [lindex $outputs 0]]
  if {![dict exists $facts function]
      || [string map {\" "" " " ""} [dict get $facts function]] ni {0 1}} {
    return ""
  }
  return [lindex $outputs 0]
}

# A tie cell may go only when the plan moves every load of its net and
# puts nothing back on it
proc ::alnasl::apply::check_tie_loads {plan path block tie_nets removed} {
  if {[dict size $tie_nets] == 0} {
    return
  }
  set moved {}
  foreach edit [dict get $plan edits] {
    set values [lassign $edit keyword number]
    if {$keyword ni {connect disconnect}} {
      continue
    }
    lassign $values inst pin net
    if {$keyword eq "connect" && [dict exists $tie_nets $net]} {
      fail $path $number "$inst $pin is connected to $net of removed tie cell\
        [lindex [dict get $tie_nets $net] 0]"
    }
    dict set moved [list $inst $pin] 1
  }
  dict for {name entry} $tie_nets {
    lassign $entry tie number
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {$inst ne $tie && ![dict exists $removed $inst]} {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list @ [$bterm getName]]
    }
    foreach load $loads {
      if {![dict exists $moved $load]} {
        fail $path $number "tie cell $tie is removed while [join $load { }] stays on $name"
      }
    }
  }
}

proc ::alnasl::apply::inst_master {block name new_insts removed} {
  if {[dict exists $new_insts $name]} {
    return [dict get $new_insts $name]
  }
  if {[dict exists $removed $name]} {
    return ""
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

proc ::alnasl::apply::run_edits {plan} {
  set block [::alnasl::block]
  set tie_nets {}
  foreach edit [dict get $plan edits] {
    set values [lassign $edit keyword number]
    if {$keyword eq "remove" && ![string match scan_* [lindex $values 0]]} {
      set inst [$block findInst [lindex $values 0]]
      set net [[$inst findITerm [tie_output $inst]] getNet]
      if {$net ne "NULL"} {
        dict set tie_nets [$net getName] 1
      }
    }
  }

  foreach edit [dict get $plan edits] {
    set values [lassign $edit keyword number]
    switch -- $keyword {
      cell {
        lassign $values name master x y
        ::alnasl::add_inst $name $master $x $y R0
      }
      net {
        ::alnasl::add_net [lindex $values 0]
      }
      connect {
        lassign $values inst pin net
        if {$inst eq "@"} {
          ::alnasl::connect_port $pin $net
        } else {
          ::alnasl::connect $inst $pin $net
        }
      }
      disconnect {
        ::alnasl::disconnect {*}$values
      }
      remove {
        ::alnasl::remove_inst [lindex $values 0]
      }
    }
  }

  # Nets of the tool's own and of removed tie cells that the plan left empty
  foreach net [$block getNets] {
    if {([string match scan_net_* [$net getName]] || [dict exists $tie_nets [$net getName]])
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      ::alnasl::remove_net [$net getName]
    }
  }
}

# Only the new cells may move: every other instance is locked around the
# legalizer and given its own status back afterwards.
proc ::alnasl::apply::legalize {names} {
  set block [::alnasl::block]
  set cells {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    return
  }
  set saved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      lappend saved $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  try {
    detailed_placement
  } on error {message} {
    error "alnasl-scan: legalization of the new cells failed: $message"
  } finally {
    foreach {inst status} $saved {
      $inst setPlacementStatus $status
    }
    foreach inst $cells {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    ::alnasl::move_inst [$inst getName] $x $y [$inst getOrient]
  }
}

# The chains that the database now holds must be the plan's chains
proc ::alnasl::apply::check_chains {plan built} {
  set planned {}
  foreach elem [dict get $plan elems] {
    lassign $elem index inst in out bits
    dict lappend planned $index [list $inst $in $out $bits]
  }
  foreach chain $built {
    lassign $chain index scan_in scan_out elements
    set expected [expr {[dict exists $planned $index] ? [dict get $planned $index] : {}}]
    if {$elements ne $expected} {
      set position 0
      foreach a $elements b $expected {
        if {$a ne $b} {
          break
        }
        incr position
      }
      error "alnasl-scan: chain $index as built differs from the plan at element $position\
             (built [lindex $elements $position 0], planned [lindex $expected $position 0])"
    }
  }
}
