# Figures of a placed block for its run record; run inside ORFS ('make run'), with
# PLACED_ODB (a file in RESULTS_DIR) and REPORT_OUT set

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED_ODB) 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT_OUT) w]
proc um2 { area } {
  upvar dbu dbu
  return [expr {double($area) / $dbu / $dbu}]
}

# cells by type
set counts {}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  dict incr counts [$master getName]
  incr cells
}
puts $out "cells $cells"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $out "cell $name $count"
}

# scan flops by domain and edge: the CLK net traced back through buffers, inverters and clock gates
proc clock_source { pin } {
  set inverted 0
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} break
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer]} {
      break
    }
    set net [[$inst getFirstInput] getNet]
  }
  return [list unknown $inverted]
}
set classes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} continue
  lassign [clock_source [$inst findITerm CLK]] domain inverted
  set rise [expr {($edge eq "H") != $inverted}]
  set key "$domain [expr {$rise ? "rise" : "fall"}] [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]"
  dict incr classes $key
}
foreach key [lsort [dict keys $classes]] {
  puts $out "scan_flops $key [dict get $classes $key]"
}

# areas
set core [$block getCoreArea]
set die [$block getDieArea]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um2 [expr {[$box dx] * [$box dy]}]]}]
}
puts $out [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "core_area_um2 %.1f" [um2 [expr {[$core dx] * [$core dy]}]]]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "row_area_um2 %.1f" $row_area]
puts $out [format "utilization_of_rows_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]

# functional timing with placement parasitics
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts $out [format "worst_setup_slack_ps %s %.1f" $name [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $out [format "total_setup_slack_ps %s %.1f" $name [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $out [format "worst_hold_slack_ps %s %.1f" $name [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $out

# boxes for the placement picture
if {[info exists ::env(PLACEMENT_BOXES)]} {
  set boxes [open $::env(PLACEMENT_BOXES) w]
  proc box { kind rect } {
    upvar dbu dbu boxes boxes
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$rect xMin] / double($dbu)}] \
      [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
  }
  box die $die
  box core $core
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      box macro [$inst getBBox]
    } elseif {[string match SDF* [$master getName]]} {
      box scan [$inst getBBox]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      box cell [$inst getBBox]
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      box port [$pin getBBox]
    }
  }
  close $boxes
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
