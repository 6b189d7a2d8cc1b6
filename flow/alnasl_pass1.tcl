# alnasl-scan pass 1 on a copy of the placed start

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_start.odb 3_place.sdc

source $::env(ALNASL_ROOT)/tcl/alnasl/alnasl.tcl
alnasl_scan -spec $::env(SCAN_SPEC) -pass 1 -out $::env(SCAN_OUT)/pass1 \
  -planner $::env(SCAN_PLANNER)

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
