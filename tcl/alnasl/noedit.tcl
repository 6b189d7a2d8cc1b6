# Read-and-write mode for noise runs

namespace eval ::alnasl::noedit {
  variable script [file normalize [info script]]
}

# Tcl's rand() is seeded per interpreter, so the same seed gives the same
# order on every run.
proc ::alnasl::noedit::shuffle_components {in_path out_path seed} {
  set file [open $in_path]
  set lines [split [read $file] \n]
  close $file
  set start [lsearch -regexp $lines {^COMPONENTS\s+[0-9]+\s*;}]
  set stop [lsearch -regexp $lines {^END COMPONENTS}]
  if {$start < 0 || $stop < $start} {
    error "alnasl-scan: no COMPONENTS section in $in_path"
  }
  set entries {}
  set current {}
  foreach line [lrange $lines [expr {$start + 1}] [expr {$stop - 1}]] {
    if {[regexp {^\s*-\s} $line] && [llength $current] > 0} {
      lappend entries $current
      set current {}
    }
    lappend current $line
  }
  if {[llength $current] > 0} {
    lappend entries $current
  }
  expr {srand($seed)}
  for {set i [expr {[llength $entries] - 1}]} {$i > 0} {incr i -1} {
    set j [expr {int(rand() * ($i + 1))}]
    set swap [lindex $entries $i]
    lset entries $i [lindex $entries $j]
    lset entries $j $swap
  }
  set out [open $out_path w]
  puts -nonewline $out [join [lrange $lines 0 $start] \n]
  puts $out ""
  foreach entry $entries {
    puts $out [join $entry \n]
  }
  puts -nonewline $out [join [lrange $lines $stop end] \n]
  close $out
  return [llength $entries]
}

proc ::alnasl::noedit {options} {
  set block [block]
  set odb [dict get $options -odb]
  if {$odb eq ""} {
    error "alnasl-scan: -noedit needs -odb"
  }
  set seed [dict get $options -shuffle]
  if {$seed eq ""} {
    write_db $odb
    if {[dict get $options -verilog] ne ""} {
      write_verilog [dict get $options -verilog]
    }
    return
  }
  if {![string is integer -strict $seed]} {
    error "alnasl-scan: -shuffle takes an integer seed, got $seed"
  }

  # The shuffled database is built in a process of its own from the DEF, so
  # the session's database stays as it was. DEF carries no dont_touch flag and
  # reads FIXED back as FIRM, so flags and placement status go over by name. The block's routing
  # layer limits and properties (sizing limits among them) are not in a DEF either, and global
  # routing runs up to M9 without the limits.
  set work [file join [file dirname [file normalize $odb]] [file rootname [file tail $odb]].noedit]
  file mkdir $work
  set copy [file join $work input.odb]
  set def [file join $work input.def]
  set shuffled [file join $work shuffled.def]
  write_db $copy
  write_def $def
  set count [noedit::shuffle_components $def $shuffled $seed]
  set dont_touch_insts {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend dont_touch_insts [$inst getName]
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED"} {
      lappend statuses [$inst getName] $status
    }
  }
  set dont_touch_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend dont_touch_nets [$net getName]
    }
  }
  set script [file join $work shuffle.tcl]
  set out [open $script w]
  puts $out [list read_db $copy]
  puts $out {odb::dbChip_destroy [[ord::get_db] getChip]}
  puts $out [list read_def $shuffled]
  puts $out [list foreach name $dont_touch_insts {[[ord::get_db_block] findInst $name] setDoNotTouch 1}]
  foreach setting {MinRoutingLayer MaxRoutingLayer MinLayerForClock MaxLayerForClock} {
    puts $out "\[ord::get_db_block\] set$setting [$block get$setting]"
  }
  foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    set kind [lindex {String Bool Int Double} [$property getType]]
    set value [[odb::db${kind}Property_find $block $name] getValue]
    puts $out "odb::db${kind}Property_create \[ord::get_db_block\] [list $name] [list $value]"
  }
  puts $out [list foreach {name status} $statuses {[[ord::get_db_block] findInst $name] setPlacementStatus $status}]
  puts $out [list foreach name $dont_touch_nets {[[ord::get_db_block] findNet $name] setDoNotTouch 1}]
  puts $out [list write_db [file normalize $odb]]
  if {[dict get $options -verilog] ne ""} {
    puts $out [list write_verilog [file normalize [dict get $options -verilog]]]
  }
  close $out
  set log [file join $work shuffle.log]
  if {[catch {exec [ord::get_exe_path] -no_init -no_splash -exit $script >& $log} message]} {
    error "alnasl-scan: shuffled write failed ($message, see $log)"
  }
  file delete $copy $def $shuffled
  puts "alnasl-scan: wrote $odb with $count instances in shuffled order (seed $seed)"
}
