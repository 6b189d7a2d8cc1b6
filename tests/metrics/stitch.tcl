# Simple two-chain stitch of the plain case for the scan metrics tests

# Inputs come from the environment: STITCH_IN (placed database), STITCH_OUT (stitched
# database) and STITCH_CHANGES (change list in the tool's format).
foreach name {STITCH_IN STITCH_OUT STITCH_CHANGES} {
  if {![info exists ::env($name)]} {
    puts stderr "stitch: $name is not set"
    exit 1
  }
}
read_db $::env(STITCH_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set changes {}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "stitch: no master $name"
  }
  return $found
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changes [list alnasl::connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
}

proc add_cell {name master_name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::changes [list alnasl::add_inst $name $master_name $x $y R0]
  return $inst
}

proc add_net {name} {
  lappend ::changes [list alnasl::add_net $name]
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Flops in x order. The first one stays off the chains, so one SI tie-off survives.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
set flops [lrange $flops 1 end]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
set clock_net [$block findNet clk]

for {set chain 0} {$chain < 2} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach flop [lindex $chains $chain] {
    # lockup latch on chain 0 and a delay cell on chain 1, both after the fifth flop
    if {$position == 5 && $chain == 0} {
      set latch [add_cell scan_lockup_0_1 DLLx1_ASAP7_75t_R $flop]
      attach [$latch findITerm D] $previous
      attach [$latch findITerm CLK] $clock_net
      set previous [add_net scan_net_0_1]
      attach [$latch findITerm Q] $previous
    } elseif {$position == 5 && $chain == 1} {
      set delay [add_cell scan_hold_1_1 HB1xp67_ASAP7_75t_R $flop]
      attach [$delay findITerm A] $previous
      set previous [add_net scan_net_1_1]
      attach [$delay findITerm Y] $previous
    }
    attach [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
    incr position
  }

  # scan out: chain 0 straight from the last QN, chain 1 through a buffer
  if {$chain == 1} {
    set buffer [add_cell scan_buffer_1_2 BUFx2_ASAP7_75t_R [lindex $chains 1 end]]
    attach [$buffer findITerm A] $previous
    set previous [add_net scan_net_1_2]
    attach [$buffer findITerm Y] $previous
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  lappend changes [list alnasl::connect_port "scan_out\[$chain\]" [$previous getName]]
  foreach iterm [$old_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old_net
}

# tie cells left without loads
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

detailed_placement
check_placement
foreach name {scan_lockup_0_1 scan_hold_1_1 scan_buffer_1_2} {
  set inst [$block findInst $name]
  lappend changes [list alnasl::move_inst $name {*}[$inst getLocation] [$inst getOrient]]
}

write_db $::env(STITCH_OUT)
set out [open $::env(STITCH_CHANGES) w]
puts $out "# Change list written by tests/metrics/stitch.tcl"
foreach line $changes {
  puts $out $line
}
close $out
puts "stitch: [llength [lindex $chains 0]] and [llength [lindex $chains 1]] flops"
