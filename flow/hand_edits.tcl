# Hand edits given by flop names, turned into a change list on the loaded database.
#
# A block owner's hand edits name flops, not the scan nets between them, which change with every
# run. Each line of the edits file is one of
#
#   swap A B   flops A and B trade places (on one chain or on two)
#   move F     F leaves its chain and goes in ahead of the nearest flop of its class on another
#              chain that starts its chain or follows a flop of its class
#
# Names are written as in the SCANDEF (brackets escaped). The classes come from the pass-2 plan of
# the run whose database is loaded (its "elem" lines). Every reconnection is an SI pin (or a lockup
# latch's data pin) taking the hop net of its new predecessor, so the delay cells and buffers of a
# hop travel with the element that drives it. Distances are taken between cell origins, along the
# axes. An edit fails, and nothing is written, when it would put two classes next to each other
# (a moved flop must sit between two flops of its class, or a flop of its class and the chain's
# start), when it would change a chain's last element (whose hop is the scan-out port's), or when a
# name is not on any chain.
#
# Used by flow/alnasl_trace.tcl after the tool is sourced:
#   hand_edits::generate EDITS PLAN SPEC OUT   writes the change list OUT and returns its line count

namespace eval hand_edits {}

proc hand_edits::fail {message} {
  error "hand edits: $message"
}

# element name -> class, from the elem lines of a plan read by the tool's own reader
proc hand_edits::plan_classes {path} {
  set classes {}
  foreach elem [dict get [::alnasl::apply::read_plan $path] elems] {
    lassign $elem chain inst in out bits class
    dict set classes $inst $class
  }
  if {[dict size $classes] == 0} {
    fail "plan $path has no elem lines"
  }
  return $classes
}

proc hand_edits::read_edits {path} {
  if {![file readable $path]} {
    fail "edits file $path cannot be read"
  }
  set handle [open $path]
  set edits {}
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      swap { if {[llength $words] != 3} { fail "$path line $number: swap takes two flops" } }
      move { if {[llength $words] != 2} { fail "$path line $number: move takes one flop" } }
      default { fail "$path line $number: unknown edit [lindex $words 0]" }
    }
    lappend edits $words
  }
  close $handle
  if {[llength $edits] == 0} {
    fail "edits file $path has no edit"
  }
  return $edits
}

proc hand_edits::net_of {inst pin} {
  set iterm [[[::alnasl::block] findInst $inst] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "$inst/$pin has no net"
  }
  return [$net getName]
}

proc hand_edits::generate {edits_path plan_path spec_path out_path} {
  set edits [read_edits $edits_path]
  set classes [plan_classes $plan_path]
  set spec [::alnasl::spec::read $spec_path]
  # the chains are read with the slow corner's Liberty, as the trace reads them
  foreach path [::alnasl::views::corner_files slow] {
    ::alnasl::liberty::load $path
  }
  set chains [::alnasl::extract::read_chains $spec "hand edits: " 1]

  # orders(chain) = element names; pins, flop flags, and each element's place
  set orders {}
  set where {}
  foreach chain $chains {
    set index [lindex $chain 0]
    set names {}
    foreach element [lindex $chain 3] {
      lassign $element name pin out bits
      lappend names $name
      dict set pins $name $pin
      dict set is_flop $name [expr {$bits == 1}]
      dict set where $name $index
    }
    dict set orders $index $names
  }
  # The hop net of each element (and of each chain's start) before the edits: the net on the
  # next element's input pin.
  set hop {}
  dict for {index names} $orders {
    set previous "start $index"
    foreach name $names {
      dict set hop $previous [net_of $name [dict get $pins $name]]
      set previous $name
    }
  }
  set old_orders $orders

  foreach edit $edits {
    set kind [lindex $edit 0]
    foreach name [lrange $edit 1 end] {
      if {![dict exists $where $name]} {
        fail "$name is on no chain"
      }
      if {![dict get $is_flop $name] || ![dict exists $classes $name]} {
        fail "$name is not a chained flop of the plan"
      }
    }
    if {$kind eq "swap"} {
      lassign [lrange $edit 1 end] a b
      if {[dict get $classes $a] ne [dict get $classes $b]} {
        fail "swap $a $b: classes [dict get $classes $a] and [dict get $classes $b] differ"
      }
      set chain_a [dict get $where $a]
      set chain_b [dict get $where $b]
      foreach {name chain} [list $a $chain_a $b $chain_b] {
        if {[lindex [dict get $orders $chain] end] eq $name} {
          fail "swap $a $b: $name ends chain $chain"
        }
      }
      set list_a [dict get $orders $chain_a]
      set at_a [lsearch -exact $list_a $a]
      dict set orders $chain_a [lreplace $list_a $at_a $at_a __swap__]
      set list_b [dict get $orders $chain_b]
      set at_b [lsearch -exact $list_b $b]
      dict set orders $chain_b [lreplace $list_b $at_b $at_b $a]
      set list_a [dict get $orders $chain_a]
      set at_a [lsearch -exact $list_a __swap__]
      dict set orders $chain_a [lreplace $list_a $at_a $at_a $b]
      dict set where $a $chain_b
      dict set where $b $chain_a
      puts "hand edits: swap $a (chain $chain_a) with $b (chain $chain_b)"
    } else {
      set f [lindex $edit 1]
      set class [dict get $classes $f]
      set from [dict get $where $f]
      set list [dict get $orders $from]
      set at [lsearch -exact $list $f]
      if {$at == [llength $list] - 1} {
        fail "move $f: it ends chain $from"
      }
      foreach neighbour [list [lindex $list [expr {$at - 1}]] [lindex $list [expr {$at + 1}]]] {
        if {$neighbour ne "" && (![dict get $is_flop $neighbour]
            || [dict get $classes $neighbour] ne $class)} {
          fail "move $f: its neighbour $neighbour on chain $from is not of class $class"
        }
      }
      # the nearest flop of the class on another chain whose predecessor is of the class too
      lassign [[[::alnasl::block] findInst $f] getLocation] fx fy
      set best ""
      set best_distance 0
      dict for {index names} $orders {
        if {$index == $from} {
          continue
        }
        set previous ""
        foreach name $names {
          if {[dict get $is_flop $name] && [dict exists $classes $name]
              && [dict get $classes $name] eq $class
              && ($previous eq "" || ([dict get $is_flop $previous]
                                      && [dict get $classes $previous] eq $class))} {
            lassign [[[::alnasl::block] findInst $name] getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $name
              set best_distance $distance
            }
          }
          set previous $name
        }
      }
      if {$best eq ""} {
        fail "move $f: no other chain holds a flop of class $class"
      }
      set to [dict get $where $best]
      dict set orders $from [lreplace $list $at $at]
      set list [dict get $orders $to]
      set at [lsearch -exact $list $best]
      dict set orders $to [linsert $list $at $f]
      dict set where $f $to
      puts "hand edits: move $f from chain $from to chain $to ahead of $best\
        ([format %.1f [expr {$best_distance / 1000.0}]] um away)"
    }
  }

  # Every element whose predecessor changed takes its new predecessor's hop net.
  set lines [list "# generated by flow/hand_edits.tcl from [file tail $edits_path] on this database"]
  dict for {index names} $orders {
    set old [dict get $old_orders $index]
    set previous "start $index"
    set old_previous {}
    set prior "start $index"
    foreach name $old {
      dict set old_previous $name $prior
      set prior $name
    }
    foreach name $names {
      if {![dict exists $old_previous $name] || [dict get $old_previous $name] ne $previous} {
        lappend lines [list alnasl::connect $name [dict get $pins $name] [dict get $hop $previous]]
      }
      set previous $name
    }
  }
  set handle [open $out_path w]
  puts $handle [join $lines \n]
  close $handle
  return [expr {[llength $lines] - 1}]
}
