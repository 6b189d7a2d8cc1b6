# Scan wirelength and scan area of a routed database

namespace eval scan_metrics {
  variable dbu 1000
  variable liberty {}
  variable master_info {}
  variable start_names {}
  variable tool_names {}
  variable scan_in_pattern {scan_in*}
  variable scan_out_pattern {scan_out*}
  variable cell_memo {}
  variable added_memo {}
}

proc scan_metrics::fail {message} {
  error $message {} SCAN_METRICS
}

proc scan_metrics::setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc scan_metrics::readable {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what '$path' is missing or unreadable"
  }
}

# Liberty functions

# Turns a Liberty function into a Tcl expression over the array "value". Precedence follows
# Liberty: negation, then XOR, then AND (also written as a space), then OR.
proc scan_metrics::compile_function {text} {
  variable tokens
  variable position 0
  set tokens {}
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_.\[\]]*|[01]|[!'()*&+|^]|\S} $text] {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_.\[\]]*|[01]|[!'()*&+|^])$} $token]} {
      fail "cannot read Liberty function '$text'"
    }
    lappend tokens $token
  }
  set compiled [parse_or]
  if {$position != [llength $tokens]} {
    fail "cannot read Liberty function '$text'"
  }
  return $compiled
}

proc scan_metrics::peek {} {
  variable tokens
  variable position
  return [lindex $tokens $position]
}

proc scan_metrics::parse_or {} {
  variable position
  set left [parse_and]
  while {[peek] in {+ |}} {
    incr position
    set left "($left || [parse_and])"
  }
  return $left
}

proc scan_metrics::parse_and {} {
  variable position
  set left [parse_xor]
  while 1 {
    set next [peek]
    if {$next in {* &}} {
      incr position
    } elseif {$next eq "" || $next in {+ | ) ^ '}} {
      break
    }
    set left "($left && [parse_xor])"
  }
  return $left
}

proc scan_metrics::parse_xor {} {
  variable position
  set left [parse_unary]
  while {[peek] eq "^"} {
    incr position
    set left "($left != [parse_unary])"
  }
  return $left
}

proc scan_metrics::parse_unary {} {
  variable position
  if {[peek] eq "!"} {
    incr position
    return "(![parse_unary])"
  }
  set operand [parse_primary]
  while {[peek] eq "'"} {
    incr position
    set operand "(!$operand)"
  }
  return $operand
}

proc scan_metrics::parse_primary {} {
  variable position
  set token [peek]
  incr position
  if {$token eq "("} {
    set inner [parse_or]
    if {[peek] ne ")"} {
      fail "unbalanced parentheses in a Liberty function"
    }
    incr position
    return $inner
  }
  if {$token in {0 1}} {
    return $token
  }
  if {[regexp {^[A-Za-z_]} $token]} {
    return "\$value($token)"
  }
  fail "unexpected '$token' in a Liberty function"
}

proc scan_metrics::function_pins {text} {
  set pins {}
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_.\[\]]*} $text] {
    if {$token ni $pins} {
      lappend pins $token
    }
  }
  return $pins
}

# Truth table of a compiled function over pins, as a string of 0s and 1s
proc scan_metrics::truth_table {compiled pins fixed} {
  array set value $fixed
  set free [lmap pin $pins {if {[dict exists $fixed $pin]} continue; set pin}]
  set table ""
  for {set row 0} {$row < (1 << [llength $free])} {incr row} {
    set bit 0
    foreach pin $free {
      set value($pin) [expr {($row >> $bit) & 1}]
      incr bit
    }
    append table [expr $compiled ? 1 : 0]
  }
  return $table
}

# The scan-in pin of a flop is the pin Y for which some pin X makes next_state equal Y (or its
# complement) when X is 1, and leaves next_state independent of Y when X is 0.
proc scan_metrics::scan_in_pin {next_state} {
  set pins [function_pins $next_state]
  set compiled [compile_function $next_state]
  set found {}
  foreach enable $pins {
    foreach data $pins {
      if {$data eq $enable} continue
      set shifted [truth_table $compiled $pins [list $enable 1]]
      set follow [truth_table "\$value($data)" $pins [list $enable 1]]
      set invert [string map {0 1 1 0} $follow]
      if {$shifted ne $follow && $shifted ne $invert} continue
      set low [truth_table $compiled $pins [list $enable 0 $data 0]]
      set high [truth_table $compiled $pins [list $enable 0 $data 1]]
      if {$low ne $high} continue
      if {[string match *1* $low] && [string match *0* $low]} {
        lappend found $data
      }
    }
  }
  if {[llength $found] > 1} {
    fail "next_state \"$next_state\" names more than one scan-in pin ($found)"
  }
  return [lindex $found 0]
}

proc scan_metrics::read_liberty {path} {
  variable liberty
  readable $path "Liberty file"
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  if {[catch {read $channel} text]} {
    close $channel
    fail "cannot read Liberty file '$path': $text"
  }
  close $channel
  set starts [regexp -all -indices -inline {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  if {[llength $starts] == 0} {
    fail "Liberty file '$path' holds no cell"
  }
  set count [expr {[llength $starts] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $starts [expr {2 * $i}]] first
    lassign [lindex $starts [expr {2 * $i + 1}]] name_first name_last
    set name [string range $text $name_first $name_last]
    if {$i + 1 < $count} {
      set last [expr {[lindex $starts [expr {2 * $i + 2}] 0] - 1}]
    } else {
      set last end
    }
    if {[dict exists $liberty $name]} continue
    set body [string range $text $first $last]
    set entry [dict create kind comb next_state "" data_in ""]
    if {[regexp {clock_gating_integrated_cell|\mstatetable\s*\(} $body]} {
      dict set entry kind other
    } elseif {[regexp {\mff\s*\(} $body]} {
      dict set entry kind ff
      if {[regexp {next_state\s*:\s*"([^"]*)"} $body -> function]} {
        dict set entry next_state $function
      }
    } elseif {[regexp {\mlatch\s*\(} $body]} {
      dict set entry kind latch
      if {[regexp {data_in\s*:\s*"([^"]*)"} $body -> function]} {
        dict set entry data_in $function
      }
    }
    dict set liberty $name $entry
  }
}

# Masters

# Per master: kind (flop, latch, buffer, tie, block, other), the scan-in pin of a flop, the
# data pin of a latch or buffer, and the signal inputs and outputs.
proc scan_metrics::master_info {master} {
  variable master_info
  variable liberty
  set name [$master getName]
  if {[dict exists $master_info $name]} {
    return [dict get $master_info $name]
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK ANALOG RESET TIEOFF SCAN}} continue
    switch [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT - INOUT {lappend outputs [$mterm getName]}
    }
  }
  set info [dict create kind other scan_in "" data "" inputs $inputs outputs $outputs]
  set type [$master getType]
  if {[llength $outputs] == 0} {
    dict set info kind other
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [llength $inputs] == 0} {
    dict set info kind tie
  } elseif {![string match CORE* $type]} {
    dict set info kind block
  } elseif {![dict exists $liberty $name]} {
    fail "no Liberty cell for master $name"
  } else {
    set cell [dict get $liberty $name]
    switch [dict get $cell kind] {
      ff {
        dict set info kind flop
        set next_state [dict get $cell next_state]
        if {$next_state ne ""} {
          set pin [scan_in_pin $next_state]
          if {$pin ne "" && $pin ni $inputs} {
            fail "scan-in pin $pin of $name is not an input of its LEF master"
          }
          dict set info scan_in $pin
        }
      }
      latch {
        dict set info kind latch
        set pins [function_pins [dict get $cell data_in]]
        if {[llength $pins] == 1 && [lindex $pins 0] in $inputs && [llength $outputs] >= 1} {
          dict set info data [lindex $pins 0]
        } else {
          dict set info kind other
        }
      }
      comb {
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
          dict set info kind buffer
          dict set info data [lindex $inputs 0]
        }
      }
    }
  }
  dict set master_info $name $info
  return $info
}

proc scan_metrics::inst_info {inst} {
  return [master_info [$inst getMaster]]
}

# Scan pins

proc scan_metrics::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc scan_metrics::net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

proc scan_metrics::is_bterm {term} {
  return [string match *dbBTerm $term]
}

proc scan_metrics::is_scan_out {bterm} {
  variable scan_out_pattern
  return [expr {[$bterm getIoType] in {OUTPUT INOUT} && [string match $scan_out_pattern [$bterm getName]]}]
}

proc scan_metrics::is_scan_in {bterm} {
  variable scan_in_pattern
  return [expr {[$bterm getIoType] eq "INPUT" && [string match $scan_in_pattern [$bterm getName]]}]
}

proc scan_metrics::is_scan_in_pin {iterm} {
  set info [inst_info [$iterm getInst]]
  return [expr {[dict get $info kind] eq "flop" && [dict get $info scan_in] eq [[$iterm getMTerm] getName]}]
}

# A load is a scan pin if it is a scan-in pin of a flop, a scan-out port, or the data input
# of a buffer or latch whose every load is itself a scan pin.
proc scan_metrics::is_scan_load {term} {
  if {[is_bterm $term]} {
    return [is_scan_out $term]
  }
  if {[is_scan_in_pin $term]} {
    return 1
  }
  set inst [$term getInst]
  set info [inst_info $inst]
  if {[dict get $info kind] in {buffer latch} && [dict get $info data] eq [[$term getMTerm] getName]} {
    return [scan_only_cell $inst]
  }
  return 0
}

proc scan_metrics::scan_only_cell {inst} {
  variable cell_memo
  set name [$inst getName]
  if {[dict exists $cell_memo $name]} {
    return [expr {[dict get $cell_memo $name] == 1}]
  }
  dict set cell_memo $name busy
  set info [inst_info $inst]
  set result 0
  if {[dict get $info kind] in {buffer latch}} {
    set result 1
    set load_count 0
    foreach pin [dict get $info outputs] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      foreach load [net_loads $net] {
        incr load_count
        if {![is_scan_load $load]} {
          set result 0
        }
      }
    }
    if {$load_count == 0} {
      set result 0
    }
  }
  dict set cell_memo $name $result
  return $result
}

proc scan_metrics::is_tie_net {net} {
  foreach driver [net_drivers $net] {
    if {![is_bterm $driver] && [dict get [inst_info [$driver getInst]] kind] eq "tie"} {
      return 1
    }
  }
  return 0
}

# Wire graph

# Nodes are "layer x y" strings, pins are "pin N". A net's wire is read into segments and
# vias; the router writes every segment as a path of its own, so segments are joined where
# their ends meet and split where another node lies inside them.
proc scan_metrics::decode_wire {net} {
  variable decoder
  set wire [$net getWire]
  $decoder begin $wire
  set segments {}
  set vias {}
  set shorts {}
  set points {}
  set terms {}
  set layer ""
  set previous ""
  while 1 {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        set layer [[$decoder getLayer] getName]
        set previous ""
      }
      1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set junction [$decoder getJunctionValue]
        if {![dict exists $points $junction]} {
          fail "net [$net getName]: branch from unknown junction $junction"
        }
        if {$opcode == 1} {
          lassign [dict get $points $junction] -> x y
          set previous [list $layer $x $y]
        } else {
          set previous [list short {*}[dict get $points $junction]]
        }
      }
      4 - 5 {
        if {$layer eq ""} {
          fail "net [$net getName]: point before any path"
        }
        lassign [$decoder getPoint] x y
        set node [list $layer $x $y]
        if {[lindex $previous 0] eq "short"} {
          lappend shorts [list [lrange $previous 1 end] $node]
        } elseif {$previous ne "" && $previous ne $node} {
          lassign $previous -> px py
          if {$px != $x && $py != $y} {
            fail "net [$net getName]: diagonal segment from ($px $py) to ($x $y)"
          }
          lappend segments [list $layer $px $py $x $y]
        }
        dict set points [$decoder getJunctionId] $node
        set previous $node
      }
      6 - 7 {
        if {$previous eq "" || [lindex $previous 0] eq "short"} {
          fail "net [$net getName]: via without a point"
        }
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous -> x y
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend vias [list $bottom $top $x $y]
        set layer [[$decoder getLayer] getName]
        set previous [list $layer $x $y]
        dict set points [$decoder getJunctionId] $previous
      }
      8 - 11 {}
      9 {
        if {$previous eq ""} {
          fail "net [$net getName]: pin without a point"
        }
        lappend terms [list [$decoder getITerm] $previous]
      }
      10 {
        if {$previous eq ""} {
          fail "net [$net getName]: pin without a point"
        }
        lappend terms [list [$decoder getBTerm] $previous]
      }
      12 break
      default {
        fail "net [$net getName]: unknown wire opcode $opcode"
      }
    }
  }
  return [list $segments $vias $shorts $terms]
}

proc scan_metrics::term_shapes {term} {
  set shapes {}
  if {[is_bterm $term]} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc scan_metrics::term_name {term} {
  if {[is_bterm $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Builds the graph of a routed net: a dict of adjacency lists with edge lengths, the total
# length and the wire nodes that each given pin touches (none if it misses the wire)
proc scan_metrics::wire_graph {net pins} {
  lassign [decode_wire $net] segments vias shorts terms

  # nodes by layer
  set nodes {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    dict set nodes [list $layer $x1 $y1] 1
    dict set nodes [list $layer $x2 $y2] 1
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict set nodes [list $bottom $x $y] 1
    dict set nodes [list $top $x $y] 1
  }
  foreach short $shorts {
    dict set nodes [lindex $short 0] 1
    dict set nodes [lindex $short 1] 1
  }

  # pin attachment
  set attached {}
  set index 0
  foreach pin $pins {
    set touching {}
    foreach term_entry $terms {
      if {[lindex $term_entry 0] eq $pin} {
        lappend touching [lindex $term_entry 1]
      }
    }
    set shapes [term_shapes $pin]
    foreach node [dict keys $nodes] {
      lassign $node layer x y
      foreach shape $shapes {
        lassign $shape shape_layer xlo ylo xhi yhi
        if {$layer eq $shape_layer && $x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
          lappend touching $node
          break
        }
      }
    }
    if {[llength $touching] == 0} {
      # a segment running across the pin shape
      foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        foreach shape $shapes {
          lassign $shape shape_layer xlo ylo xhi yhi
          if {$layer ne $shape_layer} continue
          set left [expr {max(min($x1, $x2), $xlo)}]
          set right [expr {min(max($x1, $x2), $xhi)}]
          set bottom [expr {max(min($y1, $y2), $ylo)}]
          set top [expr {min(max($y1, $y2), $yhi)}]
          if {$left <= $right && $bottom <= $top} {
            set node [list $layer [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
            dict set nodes $node 1
            lappend touching $node
            break
          }
        }
      }
    }
    dict set attached "pin $index" [lsort -unique $touching]
    incr index
  }

  # segments split at every node inside them
  set horizontal {}
  set vertical {}
  foreach node [dict keys $nodes] {
    lassign $node layer x y
    dict lappend horizontal "$layer $y" $x
    dict lappend vertical "$layer $x" $y
  }
  set edges {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {$y1 == $y2} {
      set low [expr {min($x1, $x2)}]
      set high [expr {max($x1, $x2)}]
      set cuts [lsort -integer -unique [lmap x [dict get $horizontal "$layer $y1"] {
        if {$x < $low || $x > $high} continue; set x}]]
      for {set i 1} {$i < [llength $cuts]} {incr i} {
        set a [list $layer [lindex $cuts [expr {$i - 1}]] $y1]
        set b [list $layer [lindex $cuts $i] $y1]
        dict set edges [lsort [list $a $b]] [expr {[lindex $cuts $i] - [lindex $cuts [expr {$i - 1}]]}]
      }
    } else {
      set low [expr {min($y1, $y2)}]
      set high [expr {max($y1, $y2)}]
      set cuts [lsort -integer -unique [lmap y [dict get $vertical "$layer $x1"] {
        if {$y < $low || $y > $high} continue; set y}]]
      for {set i 1} {$i < [llength $cuts]} {incr i} {
        set a [list $layer $x1 [lindex $cuts [expr {$i - 1}]]]
        set b [list $layer $x1 [lindex $cuts $i]]
        dict set edges [lsort [list $a $b]] [expr {[lindex $cuts $i] - [lindex $cuts [expr {$i - 1}]]}]
      }
    }
  }
  set length 0
  dict for {key value} $edges {
    incr length $value
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict set edges [lsort [list [list $bottom $x $y] [list $top $x $y]]] 0
  }
  foreach short $shorts {
    dict set edges [lsort $short] 0
  }
  dict for {pin touching} $attached {
    foreach node $touching {
      dict set edges [lsort [list $pin $node]] 0
    }
  }

  # adjacency
  set adjacent {}
  dict for {key value} $edges {
    lassign $key a b
    if {$a eq $b} continue
    dict lappend adjacent $a [list $b $value]
    dict lappend adjacent $b [list $a $value]
  }
  return [list $adjacent $length $attached]
}

# Rooted at the driver, a wire edge counts as scan wire when the pins beyond it, away from
# the driver, are all scan pins and there is at least one. An edge that closes a loop counts
# when both its ends lie in such a part. Returns scan length, loops, stub length and the
# nodes reached.
proc scan_metrics::scan_length {adjacent root pin_is_scan} {
  set parent [dict create $root ""]
  set parent_length [dict create $root 0]
  set order [list $root]
  for {set head 0} {$head < [llength $order]} {incr head} {
    set node [lindex $order $head]
    foreach entry [dict get $adjacent $node] {
      lassign $entry next length
      if {[dict exists $parent $next]} continue
      dict set parent $next $node
      dict set parent_length $next $length
      lappend order $next
    }
  }

  # pins beyond each node
  set total {}
  set scan {}
  foreach node $order {
    dict set total $node 0
    dict set scan $node 0
    if {[dict exists $pin_is_scan $node] && $node ne $root} {
      dict set total $node 1
      dict set scan $node [dict get $pin_is_scan $node]
    }
  }
  foreach node [lreverse $order] {
    set up [dict get $parent $node]
    if {$up eq ""} continue
    dict incr total $up [dict get $total $node]
    dict incr scan $up [dict get $scan $node]
  }

  set scan_wire 0
  set stubs 0
  set loops 0
  foreach node $order {
    set only_scan [expr {[dict get $total $node] > 0 && [dict get $scan $node] == [dict get $total $node]}]
    dict set serves $node $only_scan
    if {$node eq $root} continue
    if {$only_scan} {
      incr scan_wire [dict get $parent_length $node]
    } elseif {[dict get $total $node] == 0} {
      incr stubs [dict get $parent_length $node]
    }
  }
  foreach node $order {
    foreach entry [dict get $adjacent $node] {
      lassign $entry next length
      if {[string compare $node $next] >= 0} continue
      if {[dict get $parent $next] eq $node || [dict get $parent $node] eq $next} continue
      incr loops
      if {[dict get $serves $node] && [dict get $serves $next]} {
        incr scan_wire $length
      }
    }
  }
  set reached [dict keys $parent]
  return [list $scan_wire $loops $stubs $reached]
}

# Rectilinear spanning tree over the pin centres, grown from the driver, for nets without
# detailed routing when estimates are allowed
proc scan_metrics::estimate_graph {pins} {
  set centres {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set adjacent {}
  set length 0
  set inside [list 0]
  set outside {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    lappend outside $i
  }
  while {[llength $outside]} {
    set best ""
    foreach i $inside {
      lassign [lindex $centres $i] xi yi
      foreach j $outside {
        lassign [lindex $centres $j] xj yj
        set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $i $j]
        }
      }
    }
    lassign $best distance i j
    dict lappend adjacent "pin $i" [list "pin $j" $distance]
    dict lappend adjacent "pin $j" [list "pin $i" $distance]
    incr length $distance
    lappend inside $j
    set outside [lsearch -all -inline -not -exact $outside $j]
  }
  if {[llength $pins] == 1} {
    dict set adjacent "pin 0" {}
  }
  return [list $adjacent $length]
}

# Area

# An added cell serves only the chains if every load of its outputs is a scan pin or an
# input of another added cell (not a flop) that itself serves only the chains.
proc scan_metrics::serves_chains {inst} {
  variable added_memo
  variable start_names
  set name [$inst getName]
  if {[dict exists $added_memo $name]} {
    return [expr {[dict get $added_memo $name] == 1}]
  }
  dict set added_memo $name busy
  set info [inst_info $inst]
  set load_count 0
  set result 1
  foreach pin [dict get $info outputs] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach load [net_loads $net] {
      incr load_count
      if {[is_scan_load $load]} continue
      if {![is_bterm $load]} {
        set load_inst [$load getInst]
        if {![dict exists $start_names [$load_inst getName]]
            && [dict get [inst_info $load_inst] kind] ne "flop"
            && [serves_chains $load_inst]} {
          continue
        }
      }
      set result 0
    }
  }
  if {$load_count == 0} {
    set result 0
  }
  dict set added_memo $name $result
  return $result
}

proc scan_metrics::inst_area {inst} {
  variable dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc scan_metrics::read_changes {path} {
  variable tool_names
  readable $path "change list"
  set channel [open $path r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[catch {lindex $line 0} command] || ![string match alnasl::* $command]} {
      close $channel
      fail "$path:$number: not a change list line: $line"
    }
    switch -- $command {
      alnasl::add_inst {
        dict set tool_names [lindex $line 1] 1
      }
      alnasl::remove_inst {
        dict unset tool_names [lindex $line 1]
      }
    }
  }
  close $channel
}

proc scan_metrics::format_um {value} {
  return [format %.3f $value]
}

proc scan_metrics::run {} {
  variable dbu
  variable liberty
  variable start_names
  variable tool_names
  variable scan_in_pattern
  variable scan_out_pattern
  variable decoder

  # inputs
  set final_path [setting SCAN_METRICS_FINAL]
  set start_path [setting SCAN_METRICS_START]
  set out_path [setting SCAN_METRICS_OUT]
  set liberty_paths [setting SCAN_METRICS_LIBERTY]
  set change_paths [setting SCAN_METRICS_CHANGES]
  set estimate [setting SCAN_METRICS_ESTIMATE 0]
  set scan_in_pattern [setting SCAN_METRICS_SCAN_IN {scan_in*}]
  set scan_out_pattern [setting SCAN_METRICS_SCAN_OUT {scan_out*}]
  foreach {value name} [list $final_path SCAN_METRICS_FINAL $start_path SCAN_METRICS_START \
                          $out_path SCAN_METRICS_OUT $liberty_paths SCAN_METRICS_LIBERTY] {
    if {$value eq ""} {
      fail "$name is not set"
    }
  }
  if {$estimate ni {0 1}} {
    fail "SCAN_METRICS_ESTIMATE must be 0 or 1"
  }
  readable $final_path "final database"
  readable $start_path "start database"
  foreach path $change_paths {
    read_changes $path
  }
  foreach path $liberty_paths {
    read_liberty $path
  }

  # start database, instance names only
  set start_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $start_db $start_path} message]} {
    fail "cannot read start database '$start_path': $message"
  }
  set start_chip [$start_db getChip]
  if {$start_chip eq "NULL" || [$start_chip getBlock] eq "NULL"} {
    fail "start database '$start_path' holds no design"
  }
  foreach inst [[$start_chip getBlock] getInsts] {
    dict set start_names [$inst getName] 1
  }
  set start_count [dict size $start_names]
  odb::dbDatabase_destroy $start_db

  # final database
  if {[catch {odb::read_db [ord::get_db] $final_path} message]} {
    fail "cannot read final database '$final_path': $message"
  }
  set chip [[ord::get_db] getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "final database '$final_path' holds no design"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    inst_info $inst
  }

  # scan pins
  set scan_in_pins 0
  set tied_scan_in_pins 0
  set data_pins 0
  foreach inst [$block getInsts] {
    set info [inst_info $inst]
    if {[dict get $info kind] eq "flop" && [dict get $info scan_in] ne ""} {
      set net [[$inst findITerm [dict get $info scan_in]] getNet]
      if {$net eq "NULL"} continue
      if {[is_tie_net $net]} {
        incr tied_scan_in_pins
      } else {
        incr scan_in_pins
      }
    } elseif {[dict get $info kind] in {buffer latch} && [scan_only_cell $inst]} {
      incr data_pins
    }
  }
  if {$scan_in_pins == 0} {
    fail "no scan pins: no scan-in pin of a scan flop is driven by anything but a tie cell"
  }
  set scan_out_ports 0
  foreach bterm [$block getBTerms] {
    if {[is_scan_out $bterm] && [$bterm getNet] ne "NULL"} {
      incr scan_out_ports
    }
  }

  # scan wirelength
  set decoder [odb::dbWireDecoder]
  set scan_wire 0
  set tie_wire 0
  set estimated_wire 0
  set total_wire 0
  set routed_nets 0
  set unrouted_nets 0
  set scan_nets 0
  set whole_nets 0
  set estimated_nets 0
  set loops_total 0
  set net_lines {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set wire [$net getWire]
    set drivers [net_drivers $net]
    set loads [net_loads $net]
    set scan_flags [lmap load $loads {is_scan_load $load}]
    set has_scan [expr {1 in $scan_flags}]
    set whole 0
    if {[llength $drivers] == 1} {
      set driver [lindex $drivers 0]
      if {[is_bterm $driver]} {
        set whole [is_scan_in $driver]
      } else {
        set driver_inst [$driver getInst]
        set whole [expr {[dict get [inst_info $driver_inst] kind] in {buffer latch} && [scan_only_cell $driver_inst]}]
      }
    }
    set tie [expr {$has_scan && [is_tie_net $net]}]
    if {$wire eq "NULL"} {
      if {[llength $loads] + [llength $drivers] >= 2} {
        incr unrouted_nets
      }
      if {!($has_scan || $whole) || [llength $loads] == 0} continue
      if {!$estimate} {
        fail "net $name carries a scan pin and has no detailed routing"
      }
    } else {
      incr routed_nets
    }
    if {!$has_scan && !$whole} {
      if {$wire ne "NULL"} {
        set total_wire [expr {$total_wire + [lindex [wire_graph $net {}] 1]}]
      }
      continue
    }

    # a net with scan pins: one driver, every pin on the wire and reached from the driver
    if {[llength $drivers] != 1} {
      fail "net $name carries a scan pin and has [llength $drivers] drivers"
    }
    set pins [concat $drivers $loads]
    set pin_is_scan [dict create "pin 0" 0]
    set index 1
    foreach flag $scan_flags {
      dict set pin_is_scan "pin $index" $flag
      incr index
    }
    if {$wire ne "NULL"} {
      lassign [wire_graph $net $pins] adjacent length attached
      set kind [expr {$whole ? "whole" : "branch"}]
      dict for {pin touching} $attached {
        if {[llength $touching] == 0} {
          fail "net $name: [term_name [lindex $pins [lindex $pin 1]]] does not touch the wire"
        }
      }
    } else {
      lassign [estimate_graph $pins] adjacent length
      set kind [expr {$whole ? "whole_estimate" : "branch_estimate"}]
    }
    lassign [scan_length $adjacent "pin 0" $pin_is_scan] part loops stubs reached
    foreach pin [dict keys $pin_is_scan] {
      if {$pin ni $reached} {
        fail "net $name: [term_name [lindex $pins [lindex $pin 1]]] is not connected to the driver by the wire"
      }
    }
    if {$whole} {
      set part $length
    }
    incr loops_total $loops
    if {$wire ne "NULL"} {
      set total_wire [expr {$total_wire + $length}]
    }
    if {$tie} {
      set tie_wire [expr {$tie_wire + $part}]
      set kind tie
    } else {
      set scan_wire [expr {$scan_wire + $part}]
      if {$wire eq "NULL"} {
        set estimated_wire [expr {$estimated_wire + $part}]
        incr estimated_nets
      }
      if {$part > 0} {
        incr scan_nets
        if {$whole} {
          incr whole_nets
        }
      }
    }
    set scan_count [llength [lsearch -all $scan_flags 1]]
    lappend net_lines [list $name $kind [format_um [expr {double($part) / $dbu}]] \
      [format_um [expr {double($length) / $dbu}]] [llength $loads] $scan_count $loops]
  }

  # scan area
  set std_area 0.0
  set added 0
  set removed [expr {$start_count}]
  set tool_area 0.0
  set flow_area 0.0
  set tool_masters {}
  set flow_masters {}
  set tool_not_scan 0
  set tool_found {}
  set cell_lines {}
  set use_patterns [expr {$change_paths eq ""}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [inst_area $inst]
    if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
      set std_area [expr {$std_area + $area}]
    }
    set name [$inst getName]
    if {[dict exists $start_names $name]} {
      incr removed -1
      continue
    }
    incr added
    if {$use_patterns} {
      set from_tool [expr {[string match scan_lockup_* $name] || [string match scan_hold_* $name]
                           || [string match scan_buffer_* $name] || [string match scan_port_* $name]}]
    } else {
      set from_tool [dict exists $tool_names $name]
    }
    set serves [serves_chains $inst]
    if {$from_tool} {
      dict set tool_found $name 1
      set category tool
      set tool_area [expr {$tool_area + $area}]
      dict incr tool_masters [$master getName]
      if {!$serves} {
        incr tool_not_scan
      }
    } elseif {$serves} {
      set category flow
      set flow_area [expr {$flow_area + $area}]
      dict incr flow_masters [$master getName]
    } else {
      set category other
    }
    if {$category ne "other" || [dict get [master_info $master] kind] ne "other"} {
      lappend cell_lines [list $name [$master getName] $category [format %.4f $area] $serves]
    }
  }
  set tool_missing 0
  if {!$use_patterns} {
    foreach name [dict keys $tool_names] {
      if {![dict exists $tool_found $name]} {
        incr tool_missing
      }
    }
  }
  if {$std_area <= 0} {
    fail "the final design has no standard-cell area"
  }
  set scan_area [expr {$tool_area + $flow_area}]

  # report
  set lines {}
  lappend lines "final_db: [file normalize $final_path]"
  lappend lines "start_db: [file normalize $start_path]"
  lappend lines "change_lists: [expr {$use_patterns ? "none (tool cells found by name)" : [lmap path $change_paths {file normalize $path}]}]"
  lappend lines "scan_wire_um: [format_um [expr {double($scan_wire) / $dbu}]]"
  lappend lines "scan_wire_nets: $scan_nets"
  lappend lines "scan_wire_whole_nets: $whole_nets"
  lappend lines "scan_wire_estimated_um: [format_um [expr {double($estimated_wire) / $dbu}]]"
  lappend lines "scan_wire_estimated_nets: $estimated_nets"
  lappend lines "scan_wire_basis: [expr {$estimated_nets ? "partly pin-tree estimate" : "detailed routing"}]"
  lappend lines "scan_tie_wire_um: [format_um [expr {double($tie_wire) / $dbu}]]"
  lappend lines "total_wire_um: [format_um [expr {double($total_wire) / $dbu}]]"
  lappend lines "routed_nets: $routed_nets"
  lappend lines "unrouted_nets: $unrouted_nets"
  lappend lines "wire_loops: $loops_total"
  lappend lines "scan_in_pins: $scan_in_pins"
  lappend lines "scan_in_pins_tied: $tied_scan_in_pins"
  lappend lines "scan_data_pins: $data_pins"
  lappend lines "scan_out_ports: $scan_out_ports"
  lappend lines "scan_area_um2: [format %.4f $scan_area]"
  lappend lines "scan_area_percent: [format %.3f [expr {100.0 * $scan_area / $std_area}]]"
  lappend lines "std_cell_area_um2: [format %.4f $std_area]"
  lappend lines "tool_cells: [::tcl::mathop::+ 0 {*}[dict values $tool_masters]]"
  lappend lines "tool_area_um2: [format %.4f $tool_area]"
  lappend lines "tool_masters: [lmap {master count} [lsort -stride 2 $tool_masters] {string cat $master = $count}]"
  lappend lines "tool_cells_not_scan_only: $tool_not_scan"
  lappend lines "tool_cells_missing: $tool_missing"
  lappend lines "flow_cells: [::tcl::mathop::+ 0 {*}[dict values $flow_masters]]"
  lappend lines "flow_area_um2: [format %.4f $flow_area]"
  lappend lines "flow_masters: [lmap {master count} [lsort -stride 2 $flow_masters] {string cat $master = $count}]"
  lappend lines "added_cells: $added"
  lappend lines "removed_cells: $removed"
  lappend lines "note_vias: counted as zero length"
  lappend lines "note_scan_enable: the scan enable tree built by placement is in the start database and is not counted"
  lappend lines "note_area: LEF footprint, fillers and decaps (CORE_SPACER) and macros left out of std_cell_area_um2"

  set root [file rootname $out_path]
  set channel [open $out_path w]
  puts $channel [join $lines \n]
  close $channel
  set channel [open ${root}_nets.txt w]
  puts $channel "# net kind scan_um total_um loads scan_loads loops"
  foreach line [lsort -index 0 $net_lines] {
    puts $channel [join $line " "]
  }
  close $channel
  set channel [open ${root}_cells.txt w]
  puts $channel "# instance master category area_um2 serves_chains"
  foreach line [lsort -index 0 $cell_lines] {
    puts $channel [join $line " "]
  }
  close $channel
  puts [join $lines \n]
}

# OpenROAD sends the Tcl stderr channel to standard output, so errors go to /dev/stderr. It is
# opened for appending, since opening it for writing truncates a log file that standard output shares.
if {[catch {scan_metrics::run} message options]} {
  if {[dict get $options -errorcode] ne "SCAN_METRICS"} {
    set message "internal error: $message\n[dict get $options -errorinfo]"
  }
  if {[catch {open /dev/stderr a} channel]} {
    set channel stderr
  }
  puts $channel "scan-metrics: $message"
  flush $channel
  exit 1
}
