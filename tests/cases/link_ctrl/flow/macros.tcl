# SRAMs along the north edge in columns, each with a channel on its west side for its pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
if {![llength $rams]} {
  return
}

# Two stacked rows once there are more than six, so the block stays near square.
set rows [expr {[llength $rams] > 6 ? 2 : 1}]
set columns [expr {([llength $rams] + $rows - 1) / $rows}]
set master [[lindex $rams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]

# The pins are all on the west edge (M4), so every column stays in R0 and gets its own channel.
# Mirrored macros left their pins without access in detailed routing.
set total [expr {$columns * ($width + $channel)}]
if {$total > [$core dx] || $rows * $height > [$core dy]} {
  utl::error FLW 941 "macros.tcl: [llength $rams] macros with [expr {$channel / double($dbu)}] um channels do not fit the core"
}
set left [expr {[$core xMax] - $total}]
set top [$core yMax]
set index 0
foreach inst $rams {
  set column [expr {$index / $rows}]
  set row [expr {$index % $rows}]
  set x [expr {$left + ($column + 1) * $channel + $column * $width}]
  set y [expr {$top - ($row + 1) * $height}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set y [expr {$y - ($y - [$core yMin]) % $row_height}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
