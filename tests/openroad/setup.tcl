# Shared setup of the OpenROAD-side tests: kit files, the test library and checks

set test_dir [file dirname [file normalize [info script]]]
set repo_dir [file normalize [file join $test_dir .. ..]]
set case_dir [file join $repo_dir tests cases openroad]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set work_dir [file join $repo_dir build tcl_tests]
file mkdir $work_dir

proc read_kit_liberty {} {
  global lib_dir
  suppress_message STA 1212
  foreach name {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz
                OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib
                SIMPLE_RVT_SS_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_$name]
  }
}

# Reads a placed test database the way the flow loads one
proc load_design {odb sdc} {
  global platform
  read_kit_liberty
  read_db $odb
  read_sdc $sdc
  source [file join $platform setRC.tcl]
  source [file join $::repo_dir tcl alnasl alnasl.tcl]
}

# Netlist and placement as sorted text, independent of database order
proc design_dump {} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [list inst [$inst getName] [[$inst getMaster] getName] $x $y \
                     [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list @ [$bterm getName]]
    }
    lappend lines [list net [$net getName] [$net getSigType] [lsort $pins]]
  }
  return [join [lsort $lines] \n]
}

proc file_hash {path} {
  if {![file exists $path]} {
    return missing
  }
  set file [open $path rb]
  set data [read $file]
  close $file
  return [format %08x [zlib crc32 $data]]:[string length $data]
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc expect_error {script pattern message} {
  set failed [catch {uplevel 1 $script} result]
  if {$failed && [string match $pattern $result]} {
    puts "ok: $message ($result)"
  } else {
    puts "FAIL: $message (got: [expr {$failed ? $result : "no error"}])"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "TEST FAILED: $::failures check(s)"
    exit 1
  }
  puts "TEST PASSED"
  exit 0
}
