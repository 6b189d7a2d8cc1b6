# Pass 2 after a clock tree on the output of pass 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir pass1 out.odb] [file join $case_dir tiny.sdc]

clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set out [file join $work_dir pass2]
file delete -force $out
file mkdir $out
write_db [file join $out start.odb]
write_sdc -no_timestamp [file join $out start.sdc]
set spec [file join $case_dir tiny_chains.tcl]
set copy_plan [file join $test_dir copy_plan.sh]

# A chained flop whose clock pin is cut has no arrival in the shift view
set start [design_dump]
set clock_pin [[[ord::get_db_block] findInst rg0] findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
set cut [design_dump]
set ::env(ALNASL_TEST_PLAN) [file join $case_dir tiny_plan2.txt]
expect_error {alnasl_scan -spec $spec -pass 2 -out [file join $out cut] -planner $copy_plan} \
  "alnasl-scan: no clock arrival: chain 1 element rg0 *" "no clock arrival on a cut clock"
check {[design_dump] eq $cut} "the failed pass left the database as it was"
$clock_pin connect $clock_net
check {[design_dump] eq $start} "clock pin restored"

# The flow sources its post-tree hook inside a procedure
proc post_cts_hook {spec out planner} {
  source [file join $::repo_dir tcl alnasl alnasl.tcl]
  alnasl_scan -spec $spec -pass 2 -out $out -planner $planner \
    -odb [file join $out out.odb] -verilog [file join $out out.v]
}
post_cts_hook $spec $out $copy_plan

set snapshot [read_file [file join $out snapshot.txt]]
check {[regexp {\nstage cts\n} $snapshot]} "pass 2 snapshot is of stage cts"
check {[regexp {\nchain 1 scan_in\[1\] scan_out\[1\]\n} $snapshot]} "chains as built are read back"
check {[regexp {\nelem 1 scan_lockup_1_0 D Q 0\n} $snapshot]} "the lockup latch is an element of the built chain"
check {[regexp {\nelem 1 rb\\\[0\\\] SI QN 1\n} $snapshot]} "the flop after the latch is on the chain"
# The gate in front of rg0 has its test pin on test mode, which the shift
# view leaves free so that the clock passes
check {[regexp {\narrival rg0 CLK [0-9.]+ [0-9.]+\n} $snapshot]} "gated flop has a clock arrival in shift"
set figures "\n[read_file [file join $out views shift_fast.figures]]"
check {[regexp {\ncase g_mux A2 1\n} $figures] && [regexp {\ncase g_mux B2 0\n} $figures]} \
  "the clock mux selects get the shift case"
check {![regexp {\ncase (u_icg|g_tm) } $figures]} \
  "clock gate pins and test mode itself stay free"
check {[regexp {\narrival rm0 CLK [0-9.]+ [0-9.]+\n} $snapshot]} "the flop behind the mux has an arrival"
check {[regexp {\narrival rf0 CLK ([0-9.]+) ([0-9.]+)\n} $snapshot -> fast slow] && $fast < $slow} \
  "arrival is early at the fast corner"
check {[regexp {\narrival rf0 CLK ([0-9.]+) [0-9.]+\n} $snapshot -> early]
       && [regexp {\narrival_late rf0 CLK ([0-9.]+)\n} $snapshot -> late] && $late >= $early} \
  "late arrival at the fast corner"

# Clock nets of the tree, a gated one among them, carry their driver's early and late arrival
set clocknets {}
foreach line [split $snapshot \n] {
  if {[string match "clocknet *" $line]} {
    dict set clocknets [lindex $line 1] [lrange $line 2 3]
  }
}
foreach flop {rf0 rg0 rm0} {
  set net [[[[[ord::get_db_block] findInst $flop] findITerm CLK] getNet] getName]
  check {[dict exists $clocknets $net]
         && [lindex [dict get $clocknets $net] 1] >= [lindex [dict get $clocknets $net] 0]} \
    "clock net of $flop has a clocknet line"
}
check {![dict exists $clocknets scan_en]} "no clocknet line for a net off the clock paths"

# Clock-to-output takes the derate of global commands only, the last one of its kind
set margins {{set_timing_derate -early 0.9500} {set_timing_derate -late 1.0500}
  {set_timing_derate -cell_delay -early 0.9 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]}
  {set_timing_derate -clock -early 0.8} {set_clock_uncertainty -hold 10 clk_a}}
check {[::alnasl::views::cell_derate [dict create margins $margins] min] == 0.95
       && [::alnasl::views::cell_derate [dict create margins $margins] max] == 1.05
       && [::alnasl::views::cell_derate [dict create margins {}] min] == 1.0} "clock-to-output derate"
check {[regexp {\nclk2q ra0 [0-9.]+ [0-9.]+\n} $snapshot]} "clock-to-output of a chained flop"
check {[regexp {\nhold ra1 SI -?[0-9.]+\n} $snapshot]} "hold time at a scan input"
check {[regexp {\nsetup ra1 SI -?[0-9.]+\n} $snapshot]} "setup time at a scan input"

set report [read_file [file join $out report.txt]]
check {[regexp {\nchain 0 length 6 classes clk_a/fall,clk_a/rise lockups 0 delay_cells 1 } $report]} \
  "report counts the delay cell on chain 0"
check {[regexp {measured_hold_ps -?[0-9.]+ measured_setup_ps -?[0-9.]+\n} $report]} \
  "report gives measured slacks"
set scandef [read_file [file join $out scan.def]]
check {[regexp {    ra0 \( IN SI \) \( OUT QN \)\n    ra1 \( IN SI \) \( OUT QN \)\n} $scandef]} \
  "the delay cell is no element of SCANDEF"

# Replay of pass 2 on its own start
set file [open [file join $out replay.tcl] w]
puts $file [list source [file join $test_dir setup.tcl]]
puts $file [list load_design [file join $out start.odb] [file join $out start.sdc]]
puts $file [list alnasl_replay -changes [file join $out changes.tcl]]
puts $file [list write_verilog [file join $out replay.v]]
close $file
exec [ord::get_exe_path] -no_init -no_splash -exit [file join $out replay.tcl] \
  >& [file join $out replay.log]
check {[read_file [file join $out replay.v]] eq [read_file [file join $out out.v]]} \
  "replayed pass 2 gives the pass's Verilog"

# A hold target that the first plan cannot meet gives the planner a second round
proc write_variant {path source map} {
  set file [open $path w]
  puts -nonewline $file [string map $map [read_file $source]]
  close $file
  return $path
}
set plan2 [file join $case_dir tiny_plan2.txt]
set second [file join $work_dir pass2_round]
file delete -force $second
file mkdir $second
set ::env(ALNASL_TEST_PLAN) [write_variant [file join $second round1.txt] $plan2 \
  {scan_hold_0_0 scan_hold_0_1 scan_net_hold_0_0 scan_net_hold_0_1 "A qa0" "A qa1" "connect ra1 SI" "connect ra2 SI"}]
set ::env(ALNASL_TEST_PLAN_2) [write_variant [file join $second round2.txt] $plan2 \
  {scan_hold_0_0 scan_hold_0_2 scan_net_hold_0_0 scan_net_hold_0_2 "A qa0" "A qa2" "connect ra1 SI" "connect ra3 SI"}]
set strict [write_variant [file join $second chains.tcl] $spec {"hold_target_ps 15" "hold_target_ps 100"}]
alnasl_scan -spec $strict -pass 2 -out $second -planner $copy_plan
foreach name {snapshot_2.txt plan_2.txt} {
  check {[file exists [file join $second $name]]} "second round wrote $name"
}
check {[regexp {\nelem 0 ra2 SI QN 1\n} [read_file [file join $second snapshot_2.txt]]]} \
  "second snapshot holds the chains after the first round"
set changes [read_file [file join $second changes.tcl]]
check {[regexp {add_inst scan_hold_0_1 .*add_inst scan_hold_0_2 } $changes]} \
  "the change list holds both rounds in order"
check {[regexp {\nhold_miss 0 } [read_file [file join $second report.txt]]]} \
  "hops below the target are listed in the report"
finish
