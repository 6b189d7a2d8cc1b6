# Sizes of the synthesized AES-GCM engine: cells, flops by clock and edge, dont_touch flops, and
# the worst register-to-register path of each clock before placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]

# Synthesis keeps a synchronizer's first stage by name and renames its second stage after the
# module's output q.
set dont_touch_names {_sync\.(stage1|q)\y|release_stage|key_valid}

# cells
set cells 0
set area 0.0
set flops 0
set async_flops 0
set gates 0
set dont_touch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^ICG} [$master getName]]} {
    incr gates
  } elseif {[$master isSequential]} {
    incr flops
    if {[regexp {^DFFASR} [$master getName]]} {
      incr async_flops
    }
    if {[regexp $dont_touch_names [$inst getName]]} {
      lappend dont_touch [$inst getName]
    }
  }
}
if {$cells == 0 || $flops == 0} {
  utl::error FLW 921 "synth_report: no cells or no flops in 1_synth.odb"
}
puts [format "cells %d, flops %d (%d with asynchronous reset), clock gates %d, standard-cell area %.1f um2" \
  $cells $flops $async_flops $gates $area]

# flops by class; every flop must fall in exactly one
set classed 0
foreach clock {clk_core clk_bus} {
  foreach edge {rise fall} {
    set registers [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered -cells]
    set count [llength $registers]
    set kept 0
    foreach register $registers {
      if {[regexp $dont_touch_names [get_full_name $register]]} {
        incr kept
      }
    }
    puts [format "class %s %s: %d flops, %d of them dont_touch" $clock $edge $count $kept]
    incr classed $count
  }
}
if {$classed != $flops} {
  utl::error FLW 922 "synth_report: $classed flops in clock classes, $flops in the netlist"
}
puts "dont_touch flops: [llength $dont_touch]"

# worst paths, no wires yet
foreach clock {clk_core clk_bus} {
  report_checks -path_delay max -from [all_registers -clock [get_clocks $clock]] \
    -to [all_registers -clock [get_clocks $clock]] -format end -group_path_count 1
  report_checks -path_delay max -from [all_registers -clock [get_clocks $clock]] \
    -to [all_registers -clock [get_clocks $clock]] -fields {slew cap} -digits 1
}
