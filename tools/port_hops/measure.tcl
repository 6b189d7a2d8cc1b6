# Port hops of a stitched, routed design: chains from SCANDEF, wires from the database
# Inputs (environment): ODB, SCANDEF, OUT (folder for the tsv files)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# routed length of a net, summed over the decoded paths
# Overlaps between paths are counted twice, so this is compared with the metrics' de-duplicated total.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set previous ""
  set length 0
  while 1 {
    set opcode [$decoder next]
    switch -- $opcode {
      0 { set previous "" }
      1 - 2 - 3 {
        set junction [$decoder getJunctionValue]
        set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$previous ne ""} {
          lassign $previous px py
          set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
        dict set points [$decoder getJunctionId] $previous
      }
      6 - 7 {
        if {$previous ne ""} {
          dict set points [$decoder getJunctionId] $previous
        }
      }
      12 break
      default {}
    }
  }
  return $length
}

# single-input, single-output cell (buffer, hold cell); returns {input output} iterms or {}
proc through_cell {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# nets and cells from a net to a target term, through buffers only (depth first)
proc trace_path {net target depth} {
  if {$depth > 12 || $net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $target} {
      return [list [list $net] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return [list [list $net] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set pins [through_cell [$iterm getInst]]
    if {$pins eq "" || [lindex $pins 0] ne $iterm} continue
    set rest [trace_path [[lindex $pins 1] getNet] $target [expr {$depth + 1}]]
    if {$rest ne ""} {
      lassign $rest nets cells
      return [list [linsert $nets 0 $net] [linsert $cells 0 [$iterm getInst]]]
    }
  }
  return ""
}

# clock nets from a clock pin up to its port
proc clock_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    lappend nets [$net getName]
    if {[llength [$net getBTerms]] > 0} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
      continue
    }
    set pins [through_cell $inst]
    if {$pins eq ""} break
    set net [[lindex $pins 0] getNet]
  }
  return $nets
}

# chains from SCANDEF
set chains {}
set handle [open $::env(SCANDEF)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^- (chain_\d+)} $line -> name]} {
    set chain [string range $name 6 end]
    dict set chains $chain elements {}
  } elseif {[regexp {^\+ START PIN (\S+)} $line -> port]} {
    dict set chains $chain scan_in $port
  } elseif {[regexp {^\+ STOP PIN (\S+)} $line -> port]} {
    dict set chains $chain scan_out $port
  } elseif {[regexp {^(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $line -> inst in_pin out_pin]} {
    dict with chains $chain {
      lappend elements [list $inst $in_pin $out_pin]
    }
  }
}
close $handle

set elem_file [open $out/elements.tsv w]
puts $elem_file "chain\tindex\tinst\tmaster\tx_um\ty_um\tclock_path"
set hop_file [open $out/hops.tsv w]
puts $hop_file "chain\tindex\tfrom\tto\tnets\tcells\tdecoded_um"
set port_file [open $out/ports.tsv w]
puts $port_file "chain\tside\tport\tport_x_um\tport_y_um\telement\telem_x_um\telem_y_um\tmanhattan_um\tnets\tcells\tdecoded_um"

dict for {chain info} $chains {
  set elements [dict get $info elements]
  set count [llength $elements]

  # elements
  set insts {}
  set index 0
  foreach element $elements {
    lassign $element name in_pin out_pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $chain: no instance $name"
    }
    lappend insts $inst
    lassign [box_centre [$inst getBBox]] x y
    set clock [$inst findITerm CLK]
    set path [expr {$clock eq "NULL" ? "-" : [join [clock_path $clock] ,]}]
    puts $elem_file "$chain\t$index\t$name\t[[$inst getMaster] getName]\t[um $x]\t[um $y]\t$path"
    incr index
  }

  # hops between elements
  for {set index 0} {$index < $count - 1} {incr index} {
    lassign [lindex $elements $index] name - out_pin
    lassign [lindex $elements [expr {$index + 1}]] next in_pin
    set from [[lindex $insts $index] findITerm $out_pin]
    set to [[lindex $insts [expr {$index + 1}]] findITerm $in_pin]
    set found [trace_path [$from getNet] $to 0]
    if {$found eq ""} {
      error "chain $chain: no path from $name/$out_pin to $next/$in_pin"
    }
    lassign $found nets cells
    set length 0
    foreach net $nets { set length [expr {$length + [wire_length $net]}] }
    puts $hop_file "$chain\t$index\t$name\t$next\t[join [lmap net $nets {$net getName}] ,]\t[join [lmap cell $cells {$cell getName}] ,]\t[um $length]"
  }

  # port hops
  foreach side {in out} {
    set port [dict get $info scan_$side]
    set bterm [$block findBTerm $port]
    lassign [box_centre [$bterm getBBox]] port_x port_y
    if {$side eq "in"} {
      lassign [lindex $elements 0] name in_pin
      set inst [lindex $insts 0]
      set found [trace_path [$bterm getNet] [$inst findITerm $in_pin] 0]
    } else {
      lassign [lindex $elements end] name - out_pin
      set inst [lindex $insts end]
      set found [trace_path [[$inst findITerm $out_pin] getNet] $bterm 0]
    }
    if {$found eq ""} {
      error "chain $chain: no path between $port and $name"
    }
    lassign $found nets cells
    lassign [box_centre [$inst getBBox]] x y
    set length 0
    foreach net $nets { set length [expr {$length + [wire_length $net]}] }
    set manhattan [expr {abs($x - $port_x) + abs($y - $port_y)}]
    puts $port_file "$chain\t$side\t$port\t[um $port_x]\t[um $port_y]\t$name\t[um $x]\t[um $y]\t[um $manhattan]\t[join [lmap net $nets {$net getName}] ,]\t[join [lmap cell $cells {format %s:%s [$cell getName] [[$cell getMaster] getName]}] ,]\t[um $length]"
  }
}
close $elem_file
close $hop_file
close $port_file

# every routed net, for the totals
set net_file [open $out/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set length [wire_length $net]
  if {$length >= 0} {
    puts $net_file "[$net getName]\t[um $length]"
  }
}
close $net_file
puts "chains [dict size $chains]"
