# A no-edit pass of alnasl-scan that writes the instances in a shuffled order (noise runs)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_start.odb 3_place.sdc

source $::env(ALNASL_ROOT)/tcl/alnasl/alnasl.tcl
alnasl_scan -noedit -shuffle $::env(SCAN_SEED) -odb $::env(RESULTS_DIR)/3_place.odb
