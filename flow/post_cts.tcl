# After the clock tree: constraints against the built tree, an optional scan pass, then timing repair

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The stitcher's second pass, when a run names it.
if {[info exists ::env(SCAN_POST_CTS_TCL)] && $::env(SCAN_POST_CTS_TCL) ne ""} {
  source $::env(SCAN_POST_CTS_TCL)
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
