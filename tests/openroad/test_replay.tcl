# The change list of pass 1, replayed on the start, gives the pass's netlist
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir tiny_place.odb] [file join $case_dir tiny.sdc]

set pass1 [file join $work_dir pass1]
set replay [file join $work_dir replay]
file delete -force $replay
file mkdir $replay

alnasl_replay -changes [file join $pass1 changes.tcl]
write_verilog [file join $replay replay.v]
check {[read_file [file join $replay replay.v]] eq [read_file [file join $pass1 out.v]]} \
  "replayed Verilog equals the pass's Verilog"
check {[design_dump] eq [string trimright [read_file [file join $pass1 dump.txt]] \n]} \
  "replayed netlist and placement equal the pass's"
check {[[ord::get_db_block] findInst tie_so0] eq "NULL"} "the replay removes the tie cells as well"

# The comparison must see a change list with a line left out
set lines [split [string trim [read_file [file join $pass1 changes.tcl]]] \n]
set index [lsearch -glob $lines "alnasl::connect ra1 *"]
check {$index >= 0} "the change list connects ra1"
set short [file join $replay short.tcl]
set file [open $short w]
puts $file [join [lreplace $lines $index $index] \n]
close $file
set ::env(ALNASL_CHANGES) $short
set ::env(ALNASL_VERILOG) [file join $replay short.v]
exec [ord::get_exe_path] -no_init -no_splash -exit [file join $test_dir replay_one.tcl] \
  >& [file join $replay short.log]
check {[read_file [file join $replay short.v]] ne [read_file [file join $pass1 out.v]]} \
  "a change list without one connect gives another netlist"

# A change list with a command outside the edit layer is refused
set bad [file join $replay bad.tcl]
set file [open $bad w]
puts $file "alnasl::add_net scan_net_extra"
puts $file "file delete [file join $pass1 out.v]"
close $file
set before [design_dump]
expect_error {alnasl_replay -changes $bad} "alnasl-scan: change list *" \
  "replay refuses a command outside the edit layer"
check {[design_dump] eq $before} "a refused change list leaves the database as it was"
check {[file exists [file join $pass1 out.v]]} "the refused command did not run"
# Every primitive edit, then a failing line: the replay must be undone in full
set all [file join $replay all.tcl]
set file [open $all w]
puts $file {alnasl::add_inst scan_hold_9_0 HB1xp67_ASAP7_75t_R 2160 2430 R0}
puts $file {alnasl::add_net scan_net_hold_9_0}
puts $file {alnasl::connect scan_hold_9_0 A qa0}
puts $file {alnasl::connect scan_hold_9_0 Y scan_net_hold_9_0}
puts $file {alnasl::connect ra1 SI scan_net_hold_9_0}
puts $file {alnasl::disconnect u_icg SE}
puts $file {alnasl::connect u_icg SE scan_en}
puts $file {alnasl::connect_port {scan_out[0]} qa3}
puts $file {alnasl::remove_inst tie_si}
puts $file {alnasl::disconnect rm0 SI}
puts $file {alnasl::disconnect sync0 SI}
puts $file {alnasl::disconnect sync1 SI}
puts $file {alnasl::remove_net si_low}
puts $file {alnasl::move_inst ra2 1080 1080 MX}
puts $file {alnasl::swap_master ra3 SDFHx2_ASAP7_75t_R}
puts $file {alnasl::add_net scan_net_spare}
puts $file {alnasl::remove_net scan_net_spare}
puts $file {alnasl::remove_inst scan_lockup_1_0}
puts $file {alnasl::connect ra0 SI no_such_net}
close $file
set before [design_dump]
expect_error {alnasl_replay -changes $all} "alnasl-scan: change list * line 19: unknown net no_such_net" \
  "a change list with a bad last line stops"
check {[design_dump] eq $before} "every primitive edit is undone"
check {[[ord::get_db_block] findInst tie_si] ne "NULL" && [[ord::get_db_block] findNet si_low] ne "NULL"} \
  "the removed tie cell and its net are back"
finish
