# Hand edits by flop names on a pass-2 database, with flow/hand_edits.tcl
#
# Sourced in an OpenROAD session after the case's load.tcl, with edits_work (output folder),
# edits_plan (the pass-2 plan) and edits_spec (the chain spec) set. Prints PASS or FAIL lines and
# leaves the edited chains in edits_work (after/scan.def, edited.v) for the shift checker.

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
source [file join $root src planner tests dropcheck.tcl]
source [file join $here scandef.tcl]
source [file join $root tcl alnasl alnasl.tcl]
source [file join $root flow hand_edits.tcl]

proc verdict {name failures} {
  if {[llength $failures]} {
    puts "FAIL $name"
    foreach failure [lrange $failures 0 19] { puts "  $failure" }
  } else {
    puts "PASS $name"
  }
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Every placement and connection of the block, keyed by instance, pin, net or port
proc connections {} {
  set block [ord::get_db_block]
  set result {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set result "inst $name" [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set result "pin $name [[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach net [$block getNets] {
    dict set result "net [$net getName]" [llength [$net getITerms]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set result "port [$bterm getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $result
}

# Keys whose values differ between two connection dicts, with both values
proc differences {before after} {
  set result {}
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : "(none)"}]
    set new [expr {[dict exists $after $key] ? [dict get $after $key] : "(none)"}]
    if {$old ne $new} { dict set result $key [list $old $new] }
  }
  return $result
}

proc trace_chains {out} {
  global edits_spec
  alnasl_scan -trace -spec $edits_spec -out $out
  return [read_scandef [file join $out scan.def]]
}

# Edits applied to chain orders (a dict of chain index to element names), one at a time
proc apply_edits {orders edits} {
  foreach edit $edits {
    set where {}
    dict for {index names} $orders {
      foreach name $names { dict set where $name $index }
    }
    switch -- [lindex $edit 0] {
      swap {
        lassign $edit - a b
        set chain_a [dict get $where $a]
        set chain_b [dict get $where $b]
        set at_a [lsearch -exact [dict get $orders $chain_a] $a]
        set at_b [lsearch -exact [dict get $orders $chain_b] $b]
        dict set orders $chain_a [lreplace [dict get $orders $chain_a] $at_a $at_a $b]
        dict set orders $chain_b [lreplace [dict get $orders $chain_b] $at_b $at_b $a]
      }
      move {
        lassign $edit - flop target
        set from [dict get $where $flop]
        set to [dict get $where $target]
        set at [lsearch -exact [dict get $orders $from] $flop]
        dict set orders $from [lreplace [dict get $orders $from] $at $at]
        set at [lsearch -exact [dict get $orders $to] $target]
        dict set orders $to [linsert [dict get $orders $to] $at $flop]
      }
    }
  }
  return $orders
}

# Predecessor of every element, "start INDEX" for the first of a chain
proc predecessors {orders} {
  set result {}
  dict for {index names} $orders {
    set previous "start $index"
    foreach name $names {
      dict set result $name $previous
      set previous $name
    }
  }
  return $result
}

# Distances between two instances under the usual measures, in database units
proc distances {first second} {
  set result {}
  foreach point {location center} {
    set coordinates {}
    foreach name [list $first $second] {
      set inst [[ord::get_db_block] findInst $name]
      if {$point eq "location"} {
        lappend coordinates {*}[$inst getLocation]
      } else {
        set box [$inst getBBox]
        lappend coordinates [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    lassign $coordinates x1 y1 x2 y2
    lappend result [expr {abs($x1 - $x2) + abs($y1 - $y2)}] [expr {hypot($x1 - $x2, $y1 - $y2)}]
  }
  return $result
}

file delete -force $edits_work
file mkdir $edits_work
set failures {}

# chains before the edits, and the classes of the plan
set before_chains [trace_chains [file join $edits_work before]]
set start_connections [connections]
set orders {}
set element {}
set ports {}
foreach chain $before_chains {
  set index [llength [dict keys $orders]]
  dict set orders $index [lmap item [lindex $chain 3] { lindex $item 0 }]
  foreach item [lindex $chain 3] { dict set element [lindex $item 0] $item }
  lappend ports [lrange $chain 1 2]
}
set classes {}
set handle [open $edits_plan]
while {[gets $handle line] >= 0} {
  set words [dc::fields $line]
  if {[lindex $words 0] eq "elem"} { dict set classes [lindex $words 2] [lindex $words end] }
}
close $handle

# net on each element's scan input before the edits
set in_net {}
dict for {index names} $orders {
  foreach name $names { dict set in_net $name [dict get $start_connections "pin $name [lindex [dict get $element $name] 1]"] }
}

proc flop_of {name class} {
  global element classes
  expr {[lindex [dict get $element $name] 3] == 1 && [dict exists $classes $name]
        && [dict get $classes $name] eq $class}
}

# The nearest flop of CLASS on another chain than FLOP's that starts its chain or follows a flop of
# CLASS, by the distance between cell origins along the axes; "" unless it is nearer than the next by
# the margin
proc eligible_target {orders flop class margin} {
  set eligible {}
  dict for {index names} $orders {
    if {$flop in $names} continue
    set prior ""
    foreach name $names {
      if {[flop_of $name $class] && ($prior eq "" || [flop_of $prior $class])} {
        lappend eligible [list $name [lindex [distances $flop $name] 0]]
      }
      set prior $name
    }
  }
  set ranked [lsort -real -index 1 $eligible]
  if {[llength $ranked] == 0 || ([llength $ranked] > 1 && [lindex $ranked 1 1] - [lindex $ranked 0 1] < $margin)} {
    return ""
  }
  return [lindex $ranked 0 0]
}

# Moves: a flop between two flops of its class, whose nearest flop of the class on another chain
# is the same under every measure and at least 0.1 um (two placement sites) ahead of the next, so
# that no tie decides the target. The move checked in full has a target that follows a flop of its
# class (or starts its chain). The boundary move has one that follows another class.
set margin [expr {0.1 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set move ""
set boundary_move ""
dict for {index names} $orders {
  for {set at 1} {$at < [llength $names] - 1} {incr at} {
    set flop [lindex $names $at]
    if {[lindex [dict get $element $flop] 3] != 1 || ![dict exists $classes $flop]} continue
    set class [dict get $classes $flop]
    if {![flop_of [lindex $names [expr {$at - 1}]] $class] || ![flop_of [lindex $names [expr {$at + 1}]] $class]} continue
    set candidates {}
    dict for {other others} $orders {
      if {$other == $index} continue
      foreach name $others {
        if {[flop_of $name $class]} { lappend candidates $name }
      }
    }
    if {[llength $candidates] < 2} continue
    set measured [lmap name $candidates { list $name {*}[distances $flop $name] }]
    set best {}
    foreach measure {1 2 3 4} {
      set ranked [lmap item [lsort -real -index $measure $measured] { list [lindex $item 0] [lindex $item $measure] }]
      if {[lindex $ranked 1 1] - [lindex $ranked 0 1] < $margin} { set best {}; break }
      lappend best [lindex $ranked 0 0]
    }
    if {[llength $best] != 4 || [llength [lsort -unique $best]] != 1} continue
    set target [lindex $best 0]
    set target_order {}
    dict for {other others} $orders { if {$target in $others} { set target_order $others } }
    set target_at [lsearch -exact $target_order $target]
    if {$target_at == 0 || [flop_of [lindex $target_order [expr {$target_at - 1}]] $class]} {
      if {$move eq ""} { set move [list move $flop $target] }
    } elseif {$boundary_move eq "" && [eligible_target $orders $flop $class $margin] ne ""} {
      set boundary_move [list move $flop $target [lindex $target_order [expr {$target_at - 1}]]]
    }
  }
}
if {$move eq ""} { lappend failures "no flop to move: none has a unique nearest flop of its class on another chain" }
if {$boundary_move eq ""} {
  lappend failures "no boundary move: no flop's unique nearest flop of its class on another chain follows another class"
}
set used [lrange $move 1 end]

# The swap within a chain: the flop ahead of a lockup latch with a flop of its class two places
# before it, so that the latch's data pin is reconnected
set inner ""
dict for {index names} $orders {
  for {set at 3} {$at < [llength $names] && $inner eq ""} {incr at} {
    if {[lindex [dict get $element [lindex $names $at]] 3] != 0} continue
    set first [lindex $names [expr {$at - 1}]]
    set second [lindex $names [expr {$at - 3}]]
    if {![dict exists $classes $first] || $first in $used || $second in $used} continue
    if {[flop_of $first [dict get $classes $first]] && [flop_of $second [dict get $classes $first]]} {
      set inner [list swap $first $second]
    }
  }
}
if {$inner eq ""} { lappend failures "no swap within a chain: no lockup latch follows a flop with a flop of its class two places before it" }
lappend used {*}[lrange $inner 1 end]

# The swap across chains: a chain's first flop, which takes the scan-in hop net, with a middle flop
# of its class on another chain
set across ""
set last_flops [lmap {index names} $orders { lindex $names end }]
dict for {index names} $orders {
  set first [lindex $names 0]
  if {$across ne "" || $first in $used || ![dict exists $classes $first] || ![flop_of $first [dict get $classes $first]]} continue
  dict for {other others} $orders {
    set flops [lmap name [lrange $others 0 end-1] { expr {[flop_of $name [dict get $classes $first]] && $name ni $used ? $name : [continue]} }]
    if {$other != $index && $across eq "" && [llength $flops]} {
      set across [list swap $first [lindex $flops [expr {[llength $flops] / 2}]]]
    }
  }
}
if {$across eq ""} { lappend failures "no swap across chains: no chain starts with a flop of a class found on another chain" }
verdict "hand edits: edits chosen on the traced chains ($move; $inner; $across)" $failures
if {[llength $failures]} { return }

# Bad inputs, each after a good edit: an error, no change list and the database as it was
set good_line [join $across " "]
set class_a [dict get $classes [lindex $across 1]]
set other_class ""
dict for {index names} $orders {
  foreach name [lrange $names 0 end-1] {
    if {$other_class eq "" && [lindex [dict get $element $name] 3] == 1 && [dict exists $classes $name]
        && [dict get $classes $name] ne $class_a} {
      set other_class $name
    }
  }
}
set last ""
set partner ""
dict for {index names} $orders {
  set name [lindex $names end]
  if {$last ne "" || [lindex [dict get $element $name] 3] != 1 || ![dict exists $classes $name]} continue
  foreach candidate [concat {*}[dict values $orders]] {
    if {$candidate ne $name && $candidate ni $last_flops && [flop_of $candidate [dict get $classes $name]]} {
      set last $name
      set partner $candidate
      break
    }
  }
}
set off_chain ""
foreach inst [[ord::get_db_block] getInsts] {
  if {$off_chain eq "" && [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]] && ![dict exists $element [$inst getName]]} {
    set off_chain [$inst getName]
  }
}
set missing_plan [file join $edits_work no_such_folder plan.txt]
set missing_edits [file join $edits_work no_such_folder edits.txt]
set bad [list \
  class_mix [list "$good_line\nswap [lindex $across 1] $other_class\n" $edits_plan [list [lindex $across 1] $other_class]] \
  swap_last [list "$good_line\nswap $partner $last\n" $edits_plan [list $last]] \
  move_last [list "$good_line\nmove $last\n" $edits_plan [list $last]] \
  unknown_flop [list "$good_line\nmove no_such_flop_q\\\[0\\\]\n" $edits_plan [list {no_such_flop_q\[0\]}]] \
  off_chain [list "$good_line\nswap $off_chain [lindex $across 2]\n" $edits_plan [list $off_chain]] \
  unknown_edit [list "$good_line\nrotate [lindex $across 1] [lindex $across 2]\n" $edits_plan [list rotate]] \
  unreadable_plan [list "$good_line\n" $missing_plan [list $missing_plan]] \
  unreadable_edits [list "" $edits_plan [list $missing_edits]]]
foreach {name case} $bad {
  lassign $case text plan mentions
  set failures {}
  set edits_path [file join $edits_work bad_$name.txt]
  if {$name eq "unreadable_edits"} {
    set edits_path $missing_edits
  } else {
    write_file $edits_path $text
  }
  set out [file join $edits_work bad_$name.changes.tcl]
  if {"" in $mentions} {
    lappend failures "the case found no flop for it"
  } elseif {![catch {hand_edits::generate $edits_path $plan $edits_spec $out} message options]} {
    lappend failures "no error (returned $message)"
  } else {
    # a Tcl error of its own (an unknown key, a bad index) is a crash, not the generator's verdict
    if {[string match "TCL *" [dict get $options -errorcode]]} {
      lappend failures "the error is a crash ([dict get $options -errorcode])"
    }
    foreach mention $mentions {
      if {[string first $mention $message] < 0} { lappend failures "the error does not name $mention: $message" }
    }
  }
  if {[file exists $out]} { lappend failures "a change list was written" }
  set changed [differences $start_connections [connections]]
  if {[dict size $changed]} { lappend failures "the database changed: [lrange [dict keys $changed] 0 4]" }
  verdict "hand edits: $name fails[expr {[info exists message] ? " ($message)" : ""}]" $failures
  unset -nocomplain message
}

# The boundary move. Its nearest flop follows a flop of another class, so the flop must go in ahead
# of the nearest flop of its class that starts its chain or follows a flop of its class. That one
# must be nearer than the next by the margin, or the case is not decided. The change list is not replayed.
lassign $boundary_move - flop target previous
set class [dict get $classes $flop]
set failures {}
set eligible_target [eligible_target $orders $flop $class $margin]
if {$eligible_target eq ""} {
  lappend failures "no flop of class $class on another chain is the unique nearest eligible target of $flop"
}
set edits_path [file join $edits_work boundary.txt]
write_file $edits_path "move $flop\n"
set out [file join $edits_work boundary.changes.tcl]
if {[catch {hand_edits::generate $edits_path $edits_plan $edits_spec $out} message options]} {
  set outcome "failed ($message)"
  lappend failures "the move failed, though $eligible_target can take it"
  if {[file exists $out]} { lappend failures "a change list was written" }
  set changed [differences $start_connections [connections]]
  if {[dict size $changed]} { lappend failures "the database changed: [lrange [dict keys $changed] 0 4]" }
} else {
  set outcome "succeeded"
  set taken ""
  set handle [open $out]
  while {[gets $handle line] >= 0} {
    if {[string index [string trim $line] 0] eq "#" || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "alnasl::connect" && [lindex $line 1] eq $flop} { set taken [lindex $line 3] }
  }
  close $handle
  if {$eligible_target ne "" && $taken ne [dict get $in_net $eligible_target]} {
    lappend failures "$flop takes net [expr {$taken eq "" ? "(none)" : $taken}], not $eligible_target's input net [dict get $in_net $eligible_target]"
  }
}
verdict "hand edits: move $flop, whose nearest flop $target follows $previous of class [dict get $classes $previous], goes in ahead of $eligible_target: it $outcome" $failures

# Expected chains and reconnections, from the traced chains before the edits
set edits [list $move $inner $across]
set expected [apply_edits $orders $edits]
set old_previous [predecessors $orders]
set new_previous [predecessors $expected]
# the hop net of an element (or a chain's start) is the one on the input of what followed it
set hop_net {}
dict for {name previous} $old_previous { dict set hop_net $previous [dict get $in_net $name] }
set want_changes {}
set moved_inputs {}
dict for {name previous} $new_previous {
  if {$previous ne [dict get $old_previous $name]} {
    lappend moved_inputs $name
    dict set want_changes "pin $name [lindex [dict get $element $name] 1]" [list [dict get $in_net $name] [dict get $hop_net $previous]]
  }
}

# generate, replay, trace
set edits_path [file join $edits_work edits.txt]
write_file $edits_path [join [lmap edit [list $move $inner $across] { join [lrange $edit 0 [expr {[lindex $edit 0] eq "move" ? 1 : 2}]] " " }] \n]\n
set changes [file join $edits_work changes.tcl]
set failures {}
if {[catch {hand_edits::generate $edits_path $edits_plan $edits_spec $changes} count]} {
  verdict "hand edits: the change list of the three edits" [list "generate stopped: $count"]
  return
}
set change_lines 0
set handle [open $changes]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne "" && [string index [string trim $line] 0] ne "#"} { incr change_lines }
}
close $handle
if {$count != [dict size $want_changes] || $count != $change_lines} {
  lappend failures "generate returned $count, the change list holds $change_lines lines, the edits need [dict size $want_changes] reconnections"
}
if {[catch {alnasl_replay -changes $changes} message]} {
  lappend failures "alnasl_replay stopped: $message"
}
set changed [differences $start_connections [connections]]
dict for {key values} $changed {
  if {![dict exists $want_changes $key]} {
    lappend failures "$key changed from [lindex $values 0] to [lindex $values 1], and the edits do not move it"
  } elseif {[dict get $want_changes $key] ne $values} {
    lappend failures "$key changed from [lindex $values 0] to [lindex $values 1], expected [lindex [dict get $want_changes $key] 1]"
  }
}
dict for {key values} $want_changes {
  if {![dict exists $changed $key]} { lappend failures "$key kept [lindex $values 0], expected [lindex $values 1]" }
}
set latches [llength [lmap name $moved_inputs { expr {[lindex [dict get $element $name] 3] == 0 ? $name : [continue]} }]]
verdict "hand edits: [dict size $want_changes] reconnections, $latches of them lockup latches, each input taking its new predecessor's hop net" $failures

set failures {}
if {[catch {trace_chains [file join $edits_work after]} after_chains]} {
  verdict "hand edits: traced chains after the edits" [list "-trace stopped: $after_chains"]
  return
}
if {[llength $after_chains] != [dict size $expected]} {
  lappend failures "[llength $after_chains] chains traced, [dict size $expected] expected"
}
set index 0
foreach chain $after_chains {
  if {[lrange $chain 1 2] ne [lindex $ports $index]} {
    lappend failures "chain $index: ports [lrange $chain 1 2], expected [lindex $ports $index]"
  }
  if {[dict exists $expected $index]} {
    set want [lmap name [dict get $expected $index] { dict get $element $name }]
    if {[lindex $chain 3] ne $want} {
      set names [lmap item [lindex $chain 3] { lindex $item 0 }]
      set at 0
      while {[lindex $names $at] eq [lindex $want $at 0]} { incr at }
      lappend failures "chain $index differs from element $at on: [lrange $names $at [expr {$at + 3}]], expected [lmap item [lrange $want $at [expr {$at + 3}]] { lindex $item 0 }]"
    }
  }
  incr index
}
verdict "hand edits: traced chains after the edits in the expected order" $failures

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [file join $edits_work edited.v]
