# Post-tree hook of the small drop cases: dont_touch back first, then pass 2 with the previous chains

source $::env(SMALL_ROOT_DIR)/tests/cases/small/dont_touch.tcl
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
write_db $::env(SCAN_OUT)/pass2_start.odb
source $::env(SMALL_ROOT_DIR)/tcl/alnasl/alnasl.tcl
alnasl_scan -spec $::env(SCAN_SPEC) -pass 2 -out $::env(SCAN_OUT)/pass2 -planner $::env(SCAN_PLANNER) \
  -previous $::env(SCAN_PREVIOUS) -odb $::env(SCAN_OUT)/pass2_end.odb
