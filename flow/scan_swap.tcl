# Scan flops in place of plain flops, right after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins by name: DFFHQNx1 -> SDFHx1 and DFFLQNx1 -> SDFLx1, in whichever Vt flavour.
# swapMaster refuses masters whose pin sets differ, so each flop is rebuilt: a new scan
# instance takes over the old one's nets, place and name.
proc scan_twin { master_name } {
  if {[regexp {^DFF([HL])QNx1_(ASAP7_75t_\w+)$} $master_name -> edge flavour]} {
    return SDF${edge}x1_$flavour
  }
  return ""
}

# scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# logic-0 net for SI, split below into one tie cell for each pin
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set zero_net [odb::dbNet_create $block scan_si_zero]
[$tie findITerm $tie_port] connect $zero_net

# swap
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    utl::error FLW 902 "scan_swap: scan twin $twin is not in the libraries"
  }

  set name [$inst getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set scan [odb::dbInst_create $block $twin_master ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $zero_net
  $scan setOrient [$inst getOrient]
  $scan setLocation {*}[$inst getLocation]
  $scan setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan rename $name
  $scan setDoNotTouch $kept
  incr swapped
}

set tie_pin [get_lib_pins -quiet */$tie_cell/$tie_port]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $tie_pin 0]
utl::info FLW 903 "scan_swap: $swapped flops replaced by scan flops"

# No flop without a scan twin may stay, asynchronous set and reset flops aside.
set plain {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDF* [$master getName]]} continue
  if {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"} continue
  lappend plain "[$inst getName] ([$master getName])"
}
if {[llength $plain]} {
  utl::error FLW 904 "scan_swap: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

# The SDC's scan-hop exceptions name SI pins, which exist only from here on.
source $::env(FLOW_SDC)
