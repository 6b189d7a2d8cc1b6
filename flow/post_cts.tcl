# After the clock tree: constraints against the built tree, an optional scan pass, then timing repair

# Each macro clock pin goes on the nearest leaf net of its own clock that clocks flops directly
# (not through a clock gate).
proc leaf_clocks_flops { buffer } {
  foreach load [[[$buffer getFirstOutput] getNet] getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[$load isInputSignal] && ([string match SDF* $master] || [string match DFF* $master])} {
      return 1
    }
  }
  return 0
}

if {[info exists ::macro_clock_pins]} {
  set block [ord::get_db_block]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach buffer [$block getInsts] {
      if {![string match "clkbuf_leaf_*_$root*" [$buffer getName]] || ![leaf_clocks_flops $buffer]} continue
      set distance [expr {abs([lindex [$buffer getLocation] 0] - $x) + abs([lindex [$buffer getLocation] 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 952 "post_cts: no leaf buffer of $root for $inst_name/$pin_name"
    }
    $pin connect [[$best getFirstOutput] getNet]
  }
  utl::info FLW 953 "post_cts: [llength $::macro_clock_pins] macro clock pins on leaf nets"
}

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The stitcher's second pass, when a run names it.
if {[info exists ::env(SCAN_POST_CTS_TCL)] && $::env(SCAN_POST_CTS_TCL) ne ""} {
  source $::env(SCAN_POST_CTS_TCL)
}

# The platform bars the HB delay cells along with its weak cells. Hold repair gets them here,
# since with BUFx2 alone the skew between gated and free branches took it past its buffer cap.
unset_dont_use [get_lib_cells */HB*xp67_*]

source [file dirname [info script]]/repair_cap.tcl
source [file dirname [info script]]/macro_hold.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
