# Worst functional setup slack at the output ports of a signed-off run (RUN, CORNER, SDC), scan_out apart from the rest

set run $::env(RUN)
set corner $::env(CORNER)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# libraries
# Sign-off keeps an edited copy of a library under the run's liberty/ folder (the SEQ cells' when
# conditions), and that copy must be read instead of the kit's.
suppress_message STA 1212
foreach group {AO_RVT_%s_nldm_211120.lib.gz INVBUF_RVT_%s_nldm_220122.lib.gz OA_RVT_%s_nldm_211120.lib.gz
               SEQ_RVT_%s_nldm_220123.lib SIMPLE_RVT_%s_nldm_211120.lib.gz} {
  set library $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_[format $group $corner]
  set copy $run/liberty[regsub {\.gz$} $library {}]
  read_liberty [expr {[file exists $copy] ? $copy : $library}]
}

# database and parasitics
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef

proc annotate {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
annotate $spef

# constraints
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast TT typical} $corner] SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $::env(SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The arrival the SDC asked for leaves each net's reduced model in the timer, and set_load does not
# reach it, so the parasitics are read again as sign-off does.
annotate $spef

# worst per port set
proc ps {seconds} {
  format %+.3f [expr {$seconds * 1e12}]
}

proc worst {label ports} {
  if {![llength $ports]} {
    error "no $label ports"
  }
  set slack {}
  foreach end [find_timing_paths -path_delay max -to $ports -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {![dict exists $slack $name] || [$end slack] < [dict get $slack $name]} {
      dict set slack $name [$end slack]
    }
  }
  set untimed [lmap port $ports { if {[dict exists $slack [get_full_name $port]]} continue; get_full_name $port }]
  if {[llength $untimed]} {
    error "$label ports without a setup path: $untimed"
  }
  set ranked [lsort -real -stride 2 -index 1 $slack]
  puts [format "%-8s %-12s %10s ps  %s  (%d ports)" $::corner $label [ps [lindex $ranked 1]] [lindex $ranked 0] [llength $ports]]
}

set scan_outputs [get_ports -quiet scan_out*]
set other_outputs [lmap port [all_outputs] { if {$port in $scan_outputs} continue; set port }]
# A later search frees the path ends of an earlier one, so each is read at once.
set overall [sta::worst_slack_cmd max]
set first [get_full_name [[lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] pin]]
puts [format "%-8s %-12s %10s ps  %s" $corner overall [ps $overall] $first]
worst scan_out $scan_outputs
worst other $other_outputs
