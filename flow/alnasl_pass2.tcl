# alnasl-scan pass 2, sourced by the post-tree hook ahead of timing repair

# Pass 2's input and output databases, for replaying its change list
file mkdir $::env(SCAN_OUT)
write_db $::env(SCAN_OUT)/pass2_start.odb

# a netlist drop gives the previous revision's chains
set scan_previous {}
if {[info exists ::env(SCAN_PREVIOUS)] && $::env(SCAN_PREVIOUS) ne ""} {
  set scan_previous [list -previous $::env(SCAN_PREVIOUS)]
}

source $::env(ALNASL_ROOT)/tcl/alnasl/alnasl.tcl
alnasl_scan -spec $::env(SCAN_SPEC) -pass 2 -out $::env(SCAN_OUT)/pass2 \
  -planner $::env(SCAN_PLANNER) -odb $::env(SCAN_OUT)/pass2_end.odb {*}$scan_previous
