# Port buffers and clock gate test pins on a placed scan-enable tree, both passes with the planner
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
read_kit_liberty
read_verilog [file join $case_dir tree.v]
link_design tree
read_sdc [file join $case_dir tree.sdc]
initialize_floorplan -utilization 30 -aspect_ratio 1 -core_space 1.08 -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement
source [file join $platform setRC.tcl]
source [file join $repo_dir tcl alnasl alnasl.tcl]

set out [file join $work_dir port_buffers]
file delete -force $out
file mkdir $out
write_db [file join $out start.odb]
write_sdc -no_timestamp [file join $out start.sdc]
set planner [file join $repo_dir build planner alnasl-plan]
check {[file executable $planner]} "the planner is built at build/planner/alnasl-plan"
set spec [file join $case_dir tree_chains.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc port_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# What each port meets inside: instance names and whether every one is a buffer
proc port_meets {name} {
  set net [[$::block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set met {}
  foreach iterm [$net getITerms] {
    lappend met [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
  }
  return $met
}

proc meets_buffers_only {name} {
  set met [port_meets $name]
  if {![llength $met]} {
    return 0
  }
  foreach {inst master} $met {
    if {![string match BUFx* $master]} {
      return 0
    }
  }
  return 1
}

proc check_ports {when} {
  foreach name {scan_in[0] scan_in[1] scan_out[0] scan_out[1] scan_en} {
    check {[meets_buffers_only $name]} "$when: $name meets buffers only ([port_meets $name])"
  }
}

# Pass 1
alnasl_scan -spec $spec -pass 1 -out [file join $out pass1] -planner $planner \
  -odb [file join $out pass1 out.odb] -verilog [file join $out pass1 out.v]

set gate_net [[[$block findInst u_icg] findITerm SE] getNet]
set gate_net [expr {$gate_net eq "NULL" ? "nothing" : [$gate_net getName]}]
set gate_at [centre_of [$block findInst u_icg]]
set west [distance_um $gate_at [centre_of [$block findInst u_se_west]]]
set east [distance_um $gate_at [centre_of [$block findInst u_se_east]]]
set nearest [expr {$east < $west ? "se_east" : "se_west"}]
check {$gate_net eq $nearest} \
  [format "the gate's test pin is on %s, the tree net nearest to it (west %.1f um, east %.1f um)" $gate_net $west $east]
check_ports "pass 1"

foreach {port side} {scan_in[0] in scan_in[1] in scan_out[0] out scan_out[1] out} {
  set index [string index $port end-1]
  set buffer [$block findInst scan_port_${side}_$index]
  check {$buffer ne "NULL"} "pass 1 adds scan_port_${side}_$index"
  if {$buffer ne "NULL"} {
    set distance [distance_um [centre_of $buffer] [port_centre $port]]
    check {$distance < 5.0} [format "scan_port_${side}_$index is placed %.1f um from %s" $distance $port]
  }
}
check {![catch {check_placement} message]} "placement is legal after pass 1"
set scandef [read_file [file join $out pass1 scan.def]]
check {![regexp {scan_port_} $scandef]} "port buffers are no SCANDEF elements"
check {[regexp {\+ START PIN scan_in\[0\]} $scandef] && [regexp {\+ STOP PIN scan_out\[1\] ;} $scandef]} \
  "chains still start and stop at their ports"
set report [read_file [file join $out pass1 report.txt]]
check {[regexp {\nchain 0 [^\n]* port_buffers 2 } $report]} "the report counts the port buffers of chain 0"

set ::env(ALNASL_CHANGES) [file join $out pass1 changes.tcl]
set ::env(ALNASL_VERILOG) [file join $out pass1 replay.v]
set ::env(ALNASL_START) [file join $out start.odb]
set ::env(ALNASL_START_SDC) [file join $out start.sdc]
exec [ord::get_exe_path] -no_init -no_splash -exit [file join $test_dir replay_one.tcl] \
  >& [file join $out pass1 replay.log]
check {[read_file [file join $out pass1 replay.v]] eq [read_file [file join $out pass1 out.v]]} \
  "the replayed change list gives the pass's Verilog"

# Pass 2 after a clock tree: the chains are read through the port buffers, which stay
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
alnasl_scan -spec $spec -pass 2 -out [file join $out pass2] -planner $planner \
  -odb [file join $out pass2 out.odb]
set snapshot [read_file [file join $out pass2 snapshot.txt]]
check {[regexp {\nchain 0 scan_in\[0\] scan_out\[0\]\nelem 0 } $snapshot]} "pass 2 reads the chains through the port buffers"
foreach name {scan_port_in_0 scan_port_out_0 scan_port_in_1 scan_port_out_1} {
  check {[$block findInst $name] ne "NULL"} "pass 2 keeps $name"
}
check_ports "pass 2"
finish
