# Macro pins onto their layer's routing tracks, before global routing

# The upper row of SRAMs sits half an M4 pitch off the track grid, and detailed routing then
# finds no access to its pins (DRT-0255). Each macro is moved by the smallest step that puts its
# first signal pin's centre on a track and keeps it inside the core; a macro on track stays.
set block [ord::get_db_block]
set core [$block getCoreArea]

# shift to the nearest track and the track pitch
proc track_shift {block layer coordinate} {
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] ne $layer} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    set remainder [expr {($coordinate - $origin) % $step}]
    return [list [expr {$remainder < $step / 2 ? -$remainder : $step - $remainder}] $step]
  }
  return {0 0}
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    set outline [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [track_shift $block $layer [expr {([$pin yMin] + [$pin yMax]) / 2}]] shift step
      if {[$outline yMax] + $shift > [$core yMax] || [$outline yMin] + $shift < [$core yMin]} {
        set shift [expr {$shift > 0 ? $shift - $step : $shift + $step}]
      }
      set y [expr {$y + $shift}]
    } else {
      lassign [track_shift $block $layer [expr {([$pin xMin] + [$pin xMax]) / 2}]] shift step
      if {[$outline xMax] + $shift > [$core xMax] || [$outline xMin] + $shift < [$core xMin]} {
        set shift [expr {$shift > 0 ? $shift - $step : $shift + $step}]
      }
      set x [expr {$x + $shift}]
    }
    if {$shift != 0} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr moved
    }
    break
  }
}
utl::info FLW 954 "macro_on_track: $moved macros moved onto their pins' routing tracks"
check_placement -verbose
