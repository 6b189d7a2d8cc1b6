# Pass 1 on the tiny netlist with a hand-written plan
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir tiny_place.odb] [file join $case_dir tiny.sdc]

set out [file join $work_dir pass1]
file delete -force $out
set ::env(ALNASL_TEST_PLAN) [file join $case_dir tiny_plan1.txt]
alnasl_scan -spec [file join $case_dir tiny_chains.tcl] -pass 1 -out $out \
  -planner [file join $test_dir copy_plan.sh] \
  -odb [file join $out out.odb] -verilog [file join $out out.v]

foreach name {snapshot.txt plan.txt changes.tcl scan.def report.txt out.odb out.v} {
  check {[file exists [file join $out $name]]} "pass 1 wrote $name"
}

# Snapshot
set snapshot [read_file [file join $out snapshot.txt]]
check {[string match "alnasl-snapshot 1\ndesign tiny\nstage place\n*" $snapshot]} "snapshot header"
check {[regexp {\nlseq SDFLx1_ASAP7_75t_R ff state=IQN clocked_on="!CLK"} $snapshot]} "snapshot has the falling scan flop"
check {[regexp {\nlseq ICGx1_ASAP7_75t_R clock_gate type=latch_posedge_precontrol clock=CLK enable=ENA test=SE out=GCLK\n} $snapshot]} "snapshot has the clock gate"
check {[regexp {\nasync_clocks clk_a clk_b\n} $snapshot]} "clock groups give an asynchronous pair"
check {[regexp {\nasync_input async_in\n} $snapshot] && ![regexp {\nasync_input din\[0\]\n} $snapshot]} "asynchronous inputs"
check {[regexp {\nslack ra0 QN -?[0-9.]+\n} $snapshot]} "functional slack of a flop output"
check {[regexp {\ndrive ra0 QN [0-9.]+ 46.08 [0-9.]+ 320\n} $snapshot]} "drive figures of a flop output"
check {![regexp {\n(chain|elem) } $snapshot]} "pass 1 snapshot has no chains"
check {[regexp {\ninst rb\\\[0\\\] SDFHx1_ASAP7_75t_R } $snapshot]} "escaped names are kept as the database gives them"

# SCANDEF
set scandef [read_file [file join $out scan.def]]
check {[regexp {SCANCHAINS 2 ;} $scandef]} "SCANDEF has two chains"
check {[regexp {\n    scan_lockup_1_0 \( IN D \) \( OUT Q \) \( BITS 0 \)\n} $scandef]} "lockup latch is an element of BITS 0"
check {[regexp {\- chain_0\n  \+ START PIN scan_in\[0\]\n  \+ ORDERED\n    rf0 \( IN SI \) \( OUT QN \)\n} $scandef]} "chain 0 starts at its scan-in port"
check {[regexp {    ra3 \( IN SI \) \( OUT QN \)\n  \+ STOP PIN scan_out\[0\] ;} $scandef]} "chain 0 ends at its scan-out port"

# Report
set report [read_file [file join $out report.txt]]
check {[regexp {\nchain 1 length 6 classes clk_a/rise,clk_b/rise lockups 1 } $report]} "report line of chain 1"
check {[regexp {\noff sync0 synchronizer "first stage from async_in"\n} $report]} "report gives the off-chain reason"
check {[regexp {\ntotal scan_flops 12\n} $report]} "report totals"

# Change list and placement
set changes [read_file [file join $out changes.tcl]]
check {[regexp {\nalnasl::add_inst scan_lockup_1_0 DLLx1_ASAP7_75t_R 2160 2160 R0\n} $changes]} "change list adds the latch at the plan's place"
check {[regexp {\nalnasl::move_inst scan_lockup_1_0 [0-9]+ [0-9]+ [A-Z0-9]+\n} $changes]} "change list records the legal place"
check {[regexp {\nalnasl::connect_port {scan_out\[1\]} qb3\n} $changes]} "change list connects the scan-out port"
check {![catch {check_placement} message]} "placement is legal after the pass"

# The tie cells of the scan-out ports go with their nets, and the tie of the
# SI pins stays because the synchronizers keep it
check {[regexp {\nalnasl::remove_inst tie_so0\n.*\nalnasl::remove_net {scan_out\[0\]}\n} $changes]} \
  "change list removes a tie cell and then its net"
set block [ord::get_db_block]
check {[$block findInst tie_so0] eq "NULL" && [$block findNet {scan_out[0]}] eq "NULL"} \
  "the scan-out tie cell and its net are gone"
check {[$block findInst tie_si] ne "NULL"} "the SI tie cell with loads left stays"
check {[regexp {\ntotal removed_cells 2\n} $report]} "report counts the removed tie cells"

set file [open [file join $out dump.txt] w]
puts $file [design_dump]
close $file
finish
