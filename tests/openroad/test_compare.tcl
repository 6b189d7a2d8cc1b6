# The database comparison: a replay of pass 1 equals the pass's output, and one edit of
# any kind is a difference
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set out [file join $work_dir compare]
file delete -force $out
file mkdir $out
set start_odb [file join $work_dir tiny_place.odb]
set compare_script [file join $repo_dir tools compare_db.tcl]

# Runs the comparison in a fresh process; returns {exit-code output}
proc compare {replayed reference} {
  global compare_script
  set ::env(COMPARE_REPLAYED) $replayed
  set ::env(COMPARE_REFERENCE) $reference
  set code 0
  if {[catch {exec [ord::get_exe_path] -no_init -no_splash -exit $compare_script 2>@1} output options]} {
    lassign [dict get $options -errorcode] kind pid code
    if {$kind ne "CHILDSTATUS"} {
      set code "$kind"
    }
  }
  return [list $code $output]
}

proc expect_compare {replayed reference code pattern message} {
  lassign [compare $replayed $reference] got output
  if {$got eq $code && [string match $pattern $output]} {
    puts "ok: $message"
  } else {
    puts "FAIL: $message (exit $got)\n$output"
    incr ::failures
  }
}

# A copy of the start with one edit made through the database
proc variant {name script} {
  global start_odb out
  set db [odb::dbDatabase_create]
  odb::read_db $db $start_odb
  set block [[$db getChip] getBlock]
  eval $script
  set path [file join $out $name.odb]
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  return $path
}

proc replay {name changes} {
  global start_odb out test_dir
  set ::env(REPLAY_START) $start_odb
  set ::env(REPLAY_CHANGES) $changes
  set ::env(REPLAY_ODB) [file join $out $name.odb]
  exec [ord::get_exe_path] -no_init -no_splash -exit [file join $test_dir .. .. flow alnasl_replay.tcl] \
    >& [file join $out $name.log]
  return $::env(REPLAY_ODB)
}

# Replay of pass 1 against the pass's output
set pass1 [file join $work_dir pass1]
set replayed [replay pass1 [file join $pass1 changes.tcl]]
expect_compare $replayed [file join $pass1 out.odb] 0 "*compare_db: result: equal*" \
  "the replayed pass 1 equals the pass's output"
expect_compare $start_odb $start_odb 0 "*compare_db: result: equal*" "a database equals itself"

# The same replay with one connection left out
set lines [split [string trim [read_file [file join $pass1 changes.tcl]]] \n]
set index [lsearch -exact $lines "alnasl::connect scan_lockup_1_0 Q scan_net_1_0"]
check {$index >= 0} "the change list connects the lockup latch's output"
set short [file join $out no_connect.tcl]
set file [open $short w]
puts $file [join [lreplace $lines $index $index] \n]
close $file
expect_compare [replay no_connect $short] [file join $pass1 out.odb] 1 \
  "*compare_db: result: 1 difference\n*connection: scan_lockup_1_0 Q replayed -, reference scan_net_1_0*" \
  "a replay without the latch's output connection differs in that pin"

# One edit each
set cases {
  moved {placement: ra1 replayed (1350 5130 MX PLACED), reference (1296 5130 MX PLACED)} {
    [$block findInst ra1] setLocation 1350 5130
  }
  flipped {placement: ra1 replayed (* R0 PLACED), reference (1296 5130 MX PLACED)} {
    [$block findInst ra1] setOrient R0
  }
  firm {placement: ra1 replayed (1296 5130 MX FIRM)*} {
    [$block findInst ra1] setPlacementStatus FIRM
  }
  swapped {*connection: ra0 D replayed din\[1\], reference din\[0\]*connection: ra1 D replayed din\[0\]*} {
    set d0 [[$block findInst ra0] findITerm D]
    set d1 [[$block findInst ra1] findITerm D]
    set net0 [$d0 getNet]
    $d0 connect [$d1 getNet]
    $d1 connect $net0
  }
  unconnected {*connection: ra1 SI replayed -, reference si_low*} {
    [[$block findInst ra1] findITerm SI] disconnect
  }
  master {*master: g_o3 replayed BUFx3_ASAP7_75t_R, reference BUFx2_ASAP7_75t_R*} {
    [$block findInst g_o3] swapMaster [$db findMaster BUFx3_ASAP7_75t_R]
  }
  removed {*missing instance: g_so INVx1_ASAP7_75t_R*} {
    odb::dbInst_destroy [$block findInst g_so]
  }
  added {*extra instance: scan_hold_9 HB1xp67_ASAP7_75t_R*} {
    set inst [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] scan_hold_9]
    $inst setLocation 2160 2430
    $inst setPlacementStatus PLACED
  }
  renamed {*net name: qa0_x in the replay is qa0 in the reference, with the same pins*} {
    [$block findNet qa0] rename qa0_x
  }
  port {*port connection: scan_out\[0\] replayed qa3, reference scan_out\[0\]*} {
    set bterm [$block findBTerm {scan_out[0]}]
    $bterm connect [$block findNet qa3]
  }
  spare {*extra net: scan_net_spare (0 pins)*} {
    odb::dbNet_create $block scan_net_spare
  }
  dont_touch {*dont_touch: ra2 replayed 1, reference 0*} {
    [$block findInst ra2] setDoNotTouch 1
  }
}
foreach {name pattern script} $cases {
  set path [variant $name $script]
  expect_compare $path $start_odb 1 "*compare_db: result: * difference*$pattern*" "one edit ($name) is a difference"
}

# A check that cannot run fails
expect_compare [file join $out no_such.odb] $start_odb 2 "*result: not compared*missing or unreadable*" \
  "a missing database is not compared"
set garbage [file join $out garbage.odb]
set file [open $garbage w]
puts $file "not a database"
close $file
expect_compare $start_odb $garbage 2 "*result: not compared*cannot read reference database*" \
  "a file that is not a database is not compared"
set empty [variant empty {
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
}]
expect_compare $empty $empty 2 "*result: not compared*holds no instance*" "a design without instances is not compared"
finish
