# Previous hops on a new placement: for each hop between two flops of a SCANDEF's chains, its
# Manhattan length between instance centres in the database given, or "gone" when either flop has
# no instance there. Used to derive the change cost of a netlist drop.
#
# usage: openroad -exit -no_init -no_splash tools/drop_hops.tcl  (with ODB, SCANDEF and OUT set)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set file [open $::env(SCANDEF)]
set chains {}
set chain ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set chain $name
    dict set chains $chain {}
  } elseif {$chain ne "" && [regexp {^\s*(\S+)\s+\(\s*IN\s+\S+\s*\)\s+\(\s*OUT\s+\S+\s*\)(.*)$} $line -> inst rest]} {
    if {![regexp {BITS\s+0} $rest]} {
      dict lappend chains $chain $inst
    }
  }
}
close $file
if {[dict size $chains] == 0} {
  error "drop_hops.tcl: no chains in $::env(SCANDEF)"
}

set out [open $::env(OUT) w]
dict for {chain flops} $chains {
  for {set i 0} {$i + 1 < [llength $flops]} {incr i} {
    set from [$block findInst [lindex $flops $i]]
    set to [$block findInst [lindex $flops [expr {$i + 1}]]]
    if {$from eq "NULL" || $to eq "NULL"} {
      puts $out "$chain [lindex $flops $i] [lindex $flops [expr {$i + 1}]] gone"
      continue
    }
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    puts $out [format "%s %s %s %.3f" $chain [$from getName] [$to getName] $length]
  }
}
close $out
