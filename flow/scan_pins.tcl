# Scan ports in pairs on the south edge: scan_in[i] beside scan_out[i], pairs spread evenly

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer M5
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set dbu [$block getDbUnitsPerMicron]

set pairs 0
while {[$block findBTerm "scan_in\[$pairs\]"] ne "NULL"} {
  incr pairs
}
if {$pairs == 0} {
  utl::error FLW 911 "scan_pins: the design has no scan_in ports"
}

set span [expr {[$core xMax] - [$core xMin]}]
for {set i 0} {$i < $pairs} {incr i} {
  set centre [expr {[$core xMin] + ($i + 0.5) * $span / $pairs}]
  set track [expr {round(($centre - $track_origin) / double($track_step))}]
  foreach {port offset} [list scan_in -2 scan_out 2] {
    set x [expr {($track_origin + ($track + $offset) * $track_step) / double($dbu)}]
    place_pin -pin_name "$port\[$i\]" -layer $layer -location [list $x 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}
