# Stock scan stitching (execute_dft_plan) on a copy of the placed start

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_start.odb 3_place.sdc
set block [ord::get_db_block]

# The stock step leaves dont_touch cells off the chains, so the synchronizer stages are dont_touch
# while it runs. They can't stay so: a dont_touch flop stops the tree builder and the buffering
# of scan_en. First stages are found by name; synthesis renames the second stages, so each is
# found as the flop that a first stage feeds through buffers and inverters.
proc stitch_followers { inst } {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $load
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[$load getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set excluded {}
foreach pattern $::env(SCAN_EXCLUDE_REGISTERS) {
  set matched 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend excluded $inst {*}[stitch_followers $inst]
      incr matched
    }
  }
  if {$matched == 0} {
    utl::error FLW 920 "stock_stitch: no register matches $pattern"
  }
}
set excluded [lsort -unique $excluded]
foreach inst $excluded {
  $inst setDoNotTouch 1
}
utl::info FLW 925 "stock_stitch: [llength $excluded] synchronizer registers kept off the chains"
set scan_enable_port $::env(SCAN_ENABLE_PORT)

# SE nets as placement buffered them: the stock step ties every SE straight to the port, and
# we put the buffered tree back afterwards.
set enable_nets {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    dict set enable_nets [$inst getName] [[$pin getNet] getName]
  }
}

# Clocks unmixed for the baseline; the mixed run is a reference for balance only, since the stock
# step adds no lockup latch.
set clock_mixing [expr {[info exists ::env(SCAN_CLOCK_MIXING)] ? $::env(SCAN_CLOCK_MIXING) : "no_mix"}]
set_dft_config -clock_mixing $clock_mixing \
  -max_length $::env(SCAN_MAX_LENGTH) \
  -max_chains $::env(SCAN_MAX_CHAINS) \
  -scan_enable_name_pattern $scan_enable_port \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
report_dft_plan -verbose
execute_dft_plan

# Chain count and ports
set chains [[$block getDft] getScanChains]
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  utl::error FLW 921 "stock_stitch: [llength $chains] chains, $::env(SCAN_CHAINS) assigned"
}
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$port getName]] } continue
  if {[regexp {^scan_} [$port getName]] && [$port getName] ne $scan_enable_port} {
    utl::error FLW 922 "stock_stitch: the stock step created port [$port getName]"
  }
}

foreach inst $excluded {
  $inst setDoNotTouch 0
}

# scan enable tree back
set restored 0
dict for {name net_name} $enable_nets {
  set pin [[$block findInst $name] findITerm SE]
  set net [$block findNet $net_name]
  if {[$pin getNet] ne $net} {
    $pin disconnect
    $pin connect $net
    incr restored
  }
}
utl::info FLW 923 "stock_stitch: $restored SE pins put back on their buffered nets"

# Tie cells left without a load once SI and scan_out are stitched
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 924 "stock_stitch: $removed idle tie cells removed"

source $::env(ALNASL_ROOT)/flow/write_scandef.tcl
write_scandef $::env(RESULTS_DIR)/3_stitch.scandef

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
