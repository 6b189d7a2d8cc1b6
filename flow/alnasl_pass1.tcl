# alnasl-scan pass 1 on a copy of the placed start

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_start.odb 3_place.sdc

# a netlist drop gives the previous revision's chains
set scan_previous {}
if {[info exists ::env(SCAN_PREVIOUS)] && $::env(SCAN_PREVIOUS) ne ""} {
  set scan_previous [list -previous $::env(SCAN_PREVIOUS)]
}

source $::env(ALNASL_ROOT)/tcl/alnasl/alnasl.tcl
alnasl_scan -spec $::env(SCAN_SPEC) -pass 1 -out $::env(SCAN_OUT)/pass1 \
  -planner $::env(SCAN_PLANNER) {*}$scan_previous

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
