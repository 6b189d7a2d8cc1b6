# Bad input stops the pass with an alnasl-scan error and leaves the design untouched
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir tiny_place.odb] [file join $case_dir tiny.sdc]

set out [file join $work_dir errors]
file delete -force $out
file mkdir $out
set existing [file join $out existing.odb]
write_db $existing
set existing_hash [file_hash $existing]
set input_odb [file join $work_dir tiny_place.odb]
set input_hash [file_hash $input_odb]
set start [design_dump]
set good_spec [file join $case_dir tiny_chains.tcl]
set copy_plan [file join $test_dir copy_plan.sh]

proc plan_variant {name map} {
  set text [read_file [file join $::case_dir tiny_plan1.txt]]
  set path [file join $::out $name.txt]
  set file [open $path w]
  puts -nonewline $file [string map $map $text]
  close $file
  return $path
}

proc try_pass {name spec planner pattern message} {
  set run [file join $::out $name]
  set odb [file join $::out $name.odb]
  expect_error {alnasl_scan -spec $spec -pass 1 -out $run -planner $planner -odb $odb \
                  -verilog [file join $::out $name.v]} $pattern $message
  check {[design_dump] eq $::start} "$name: the database is untouched"
  check {![file exists $odb] && ![file exists [file join $::out $name.v]]} \
    "$name: no output database or Verilog is written"
  check {[file_hash $::existing] eq $::existing_hash} "$name: an existing database file is untouched"
}

try_pass command [file join $case_dir bad_spec_command.tcl] $copy_plan \
  "alnasl-scan: chain spec: unknown command set_scan_clock_mux *" "unknown spec command"
try_pass port [file join $case_dir bad_spec_port.tcl] $copy_plan \
  "alnasl-scan: unknown port scan_in\\\[2\\\]" "unknown port"
try_pass count [file join $case_dir bad_spec_count.tcl] $copy_plan \
  "alnasl-scan: port count: *" "port count"

set ::env(ALNASL_TEST_PLAN) [file join $case_dir tiny_plan1.txt]
try_pass planner $good_spec [file join $test_dir failing_plan.sh] \
  "alnasl-scan: chain count above scan flops: 2 chains, 1 chainable flops" "planner refusal"
try_pass missing_planner $good_spec [file join $out no_such_planner] \
  "alnasl-scan: planner * is not an executable file" "missing planner"

set ::env(ALNASL_TEST_PLAN) [plan_variant keyword {"stat chains 2" "instance ra0"}]
try_pass keyword $good_spec $copy_plan \
  "alnasl-scan: bad snapshot or plan: * unknown keyword instance" "unknown plan keyword"

set ::env(ALNASL_TEST_PLAN) [plan_variant net {"connect rg1 SI qg0" "connect rg1 SI no_such_net"}]
try_pass net $good_spec $copy_plan \
  "alnasl-scan: bad snapshot or plan: * unknown net no_such_net" "unknown net in a plan"

set ::env(ALNASL_TEST_PLAN) [plan_variant remove {"stat chains 2" "remove ra0"}]
try_pass remove $good_spec $copy_plan \
  "alnasl-scan: bad snapshot or plan: * only cells added by this tool and tie cells may be removed, not ra0" \
  "a plan may not remove a design cell"

# A tie cell may go only when every load leaves its net
set ::env(ALNASL_TEST_PLAN) [plan_variant tie_loaded {"remove tie_so1" "remove tie_si"}]
try_pass tie_loaded $good_spec $copy_plan \
  "alnasl-scan: bad snapshot or plan: * tie cell tie_si is removed while * stays on si_low" \
  "a tie cell whose loads stay is not removed"
set ::env(ALNASL_TEST_PLAN) [plan_variant tie_refilled {"connect rg1 SI qg0" "connect rg1 SI scan_out\[1\]"}]
try_pass tie_refilled $good_spec $copy_plan \
  "alnasl-scan: bad snapshot or plan: * rg1 SI is connected to scan_out\\\[1\\\] of removed tie cell tie_so1" \
  "nothing may join the net of a removed tie cell"
set ::env(ALNASL_TEST_PLAN) [plan_variant remove_gate {"remove tie_so1" "remove g_tm"}]
try_pass remove_gate $good_spec $copy_plan \
  "alnasl-scan: bad snapshot or plan: * only cells added by this tool and tie cells may be removed, not g_tm" \
  "a plan may not remove a design cell that is no tie cell"
set tie [[ord::get_db_block] findInst tie_so0]
$tie setDoNotTouch 1
set start [design_dump]
set ::env(ALNASL_TEST_PLAN) [file join $case_dir tiny_plan1.txt]
try_pass tie_dont_touch $good_spec $copy_plan \
  "alnasl-scan: bad snapshot or plan: * tie cell tie_so0 is dont_touch" "a dont_touch tie cell stays"
$tie setDoNotTouch 0
set start [design_dump]

# Caught only after every edit is in, so the edits must be taken back, the
# removed tie cells and their nets included
set ::env(ALNASL_TEST_PLAN) [plan_variant mismatch {"elem 0 ra0 SI" "elem 0 rax SI" "elem 0 ra1 SI" "elem 0 ra0 SI" "elem 0 rax SI" "elem 0 ra1 SI"}]
try_pass mismatch $good_spec $copy_plan \
  "alnasl-scan: chain 0 as built differs from the plan at element 2 *" \
  "chains that differ from the plan"
check {[[ord::get_db_block] findInst tie_so0] ne "NULL"
       && [[[[ord::get_db_block] findInst tie_so0] findITerm L] getNet] ne "NULL"
       && [[[[[ord::get_db_block] findInst tie_so0] findITerm L] getNet] getName] eq "scan_out\[0\]"} \
  "mismatch: the removed tie cell is back on its own net"

# Unplaced design
set inst [[ord::get_db_block] findInst ra2]
$inst setPlacementStatus UNPLACED
set start [design_dump]
try_pass unplaced $good_spec $copy_plan \
  "alnasl-scan: unplaced design: instance ra2 is unplaced" "unplaced design"
$inst setPlacementStatus PLACED
set start [design_dump]

check {[file_hash $input_odb] eq $input_hash} "the input database file is untouched"

# The shift view checks, on figures made up here
set chains {{0 scan_in[0] scan_out[0] {{rf0 SI QN 1} {rf1 SI QN 1}} {}}}
set figures [dict create \
  arrival_fast {{rf0 CLK 10} {rf1 CLK 12}} arrival_slow {{rf0 CLK 20} {rf1 CLK 22}} \
  hold_slack {{rf1 SI 30}}]
check {![catch {::alnasl::check_shift $chains $figures}]} "complete shift figures pass"
expect_error {::alnasl::check_shift $chains [dict remove $figures hold_slack]} \
  "alnasl-scan: unconstrained hop: chain 0 hop from rf0 into rf1 SI *" "unconstrained hop"
expect_error {::alnasl::check_shift $chains [dict set figures arrival_slow {{rf0 CLK 20}}]} \
  "alnasl-scan: no clock arrival: chain 0 element rf1 *" "no clock arrival"
finish
