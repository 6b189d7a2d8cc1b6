# Replaces the routing of a few nets by hand-drawn star wires of known length

# HAND_IN is a routed database of the stitched plain case, HAND_OUT the database written and
# HAND_EXPECT the expected lines of the metrics' net file (net kind scan_um total_um).
# HAND_BROKEN receives a copy in which the lockup latch output is a wire touching no pin.
read_db $::env(HAND_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc layer {name} {
  return [[ord::get_db_tech] findLayer $name]
}

proc via {bottom} {
  foreach candidate [[ord::get_db_tech] getVias] {
    if {[[$candidate getBottomLayer] getName] eq "M$bottom"} {
      return $candidate
    }
  }
  error "hand_wires: no via above M$bottom"
}

# A point in the middle of the pin's first M1 shape
proc pin_point {iterm} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry shape_layer rect
    if {[$shape_layer getName] eq "M1"} {
      return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    }
  }
  error "hand_wires: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no M1 shape"
}

# Pin k climbs from M1 to M(2k+2), runs vertically to the junction row on that layer, climbs
# one layer and runs horizontally to the junction. A via stack at the junction joins M3 to M9.
# The junction lies left of and below every pin, so branches never cross.
# Branch k is |y_k - y_j| + |x_k - x_j| long, vias count zero.
proc draw_star {net pins stub} {
  set points [lmap pin $pins {pin_point $pin}]
  set xs [lmap point $points {lindex $point 0}]
  if {[llength [lsort -unique $xs]] != [llength $xs]} {
    error "hand_wires: two pins of [$net getName] share an x coordinate"
  }
  set x_junction [expr {[tcl::mathfunc::min {*}$xs] - 1234}]
  set y_junction [expr {[tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]] - 567}]

  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set branches {}
  set k 0
  foreach point $points {
    lassign $point x y
    set vertical [expr {2 * $k + 2}]
    $encoder newPath [layer M1] ROUTED
    $encoder addPoint $x $y
    for {set level 1} {$level < $vertical} {incr level} {
      $encoder addTechVia [via $level]
    }
    $encoder addPoint $x $y_junction
    $encoder addTechVia [via $vertical]
    $encoder addPoint $x_junction $y_junction
    lappend branches [expr {abs($y - $y_junction) + abs($x - $x_junction)}]
    incr k
  }
  $encoder newPath [layer M3] ROUTED
  $encoder addPoint $x_junction $y_junction
  for {set level 3} {$level < 9} {incr level} {
    set top [$encoder addTechVia [via $level]]
  }

  # The stub branches off the top of the stack, so the wire also holds a junction.
  if {$stub > 0} {
    $encoder newPath $top ROUTED
    $encoder addPoint [expr {$x_junction - $stub}] $y_junction
  }
  $encoder end
  return $branches
}

proc net_pins {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  return [list $driver {*}$loads]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set expect [open $::env(HAND_EXPECT) w]

# Lockup latch output: its only load is an SI pin, so the whole net counts.
set net [[[$block findInst scan_lockup_0_1] findITerm Q] getNet]
set branches [draw_star $net [net_pins $net] 0]
set total [tcl::mathop::+ {*}$branches]
puts $expect "[$net getName] whole [um $total] [um $total]"

# Lockup latch input: the flop's QN also drives functional logic, so only the branch to the
# latch counts. A 777 nm stub at the junction serves no pin and is left out.
set net [[[$block findInst scan_lockup_0_1] findITerm D] getNet]
set pins [net_pins $net]
set branches [draw_star $net $pins 777]
set total [expr {[tcl::mathop::+ {*}$branches] + 777}]
set latch_branch [lindex $branches [lsearch -exact [lmap pin $pins {[$pin getInst] getName}] scan_lockup_0_1]]
puts $expect "[$net getName] branch [um $latch_branch] [um $total]"

# A load is a scan load if it is an SI pin, or the input of a buffer whose loads are all
# scan loads (the flow's hold buffers on a hop)
proc scan_load {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDF* [$master getName]]} {
    return 1
  }
  if {$pin ne "A" || ![string match {BUF*} [$master getName]] && ![string match {HB*} [$master getName]]} {
    return 0
  }
  set net [[[$iterm getInst] findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads [lrange [net_pins $net] 1 end]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach load $loads {
    if {![scan_load $load]} {
      return 0
    }
  }
  return 1
}

# An ordinary hop: a QN net with one scan load and functional loads, no more than four pins
foreach candidate [$block getNets] {
  set pins [net_pins $candidate]
  if {[llength $pins] < 3 || [llength $pins] > 4 || [llength [$candidate getBTerms]]} continue
  if {[lindex $pins 0] eq "" || [[[lindex $pins 0] getMTerm] getName] ne "QN"} continue
  set flags [lmap pin [lrange $pins 1 end] {scan_load $pin}]
  if {[llength [lsearch -all $flags 1]] != 1} continue
  set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
  if {[llength [lsort -unique $xs]] != [llength $xs]} continue
  set branches [draw_star $candidate $pins 0]
  set total [tcl::mathop::+ {*}$branches]
  set scan_branch [lindex $branches [expr {[lsearch $flags 1] + 1}]]
  puts $expect "[$candidate getName] branch [um $scan_branch] [um $total]"
  break
}
close $expect
write_db $::env(HAND_OUT)

# broken copy
set net [[[$block findInst scan_lockup_0_1] findITerm Q] getNet]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [layer M4] ROUTED
$encoder addPoint 0 0
$encoder addPoint 2000 0
$encoder end
write_db $::env(HAND_BROKEN)
