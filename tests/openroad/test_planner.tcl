# Pass 1 on the tiny netlist with the project's planner, and its replay
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir tiny_place.odb] [file join $case_dir tiny.sdc]

set planner [file join $repo_dir build planner alnasl-plan]
check {[file executable $planner]} "the planner is built at build/planner/alnasl-plan"
set out [file join $work_dir planner]
file delete -force $out
alnasl_scan -spec [file join $case_dir tiny_chains.tcl] -pass 1 -out $out \
  -odb [file join $out out.odb] -verilog [file join $out out.v]

set scandef [read_file [file join $out scan.def]]
check {[regexp {SCANCHAINS 2 ;} $scandef]} "two chains in SCANDEF"
check {![regexp {sync0 \(} $scandef]} "the listed synchronizer stays off the chains"
set report [read_file [file join $out report.txt]]
check {[regexp {\ntotal scan_flops ([0-9]+)\n} $report -> flops] && $flops >= 10} \
  "the report counts the chained flops"
check {![catch {check_placement} message]} "placement is legal after the pass"

set ::env(ALNASL_CHANGES) [file join $out changes.tcl]
set ::env(ALNASL_VERILOG) [file join $out replay.v]
exec [ord::get_exe_path] -no_init -no_splash -exit [file join $test_dir replay_one.tcl] \
  >& [file join $out replay.log]
check {[read_file [file join $out replay.v]] eq [read_file [file join $out out.v]]} \
  "the replayed change list gives the pass's Verilog"
finish
