# alnasl-scan pass 2, sourced by the post-tree hook ahead of timing repair

source $::env(LINK_ROOT_DIR)/tcl/alnasl/alnasl.tcl
alnasl_scan -spec $::env(SCAN_SPEC) -pass 2 -out $::env(SCAN_OUT)/pass2 \
  -planner $::env(SCAN_PLANNER)
