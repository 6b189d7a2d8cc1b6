# Plain block after the tree, stitched into two chains in name order, with valid_q's clock tied low

read_db $::env(ERRORS_IN_ODB)
set block [ord::get_db_block]

proc by_name {a b} { string compare [$a getName] [$b getName] }

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "stitch.tcl: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_net_$name]
    $port connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set flops [lsort -command by_name $flops]
set half [expr {([llength $flops] + 1) / 2}]

# Tie cells that fed the SI pins; one is kept to hold the broken clock low.
set ties {}
foreach chain {0 1} {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop [lrange $flops [expr {$chain * $half}] [expr {($chain + 1) * $half - 1}]] {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si connect $net
    if {$old ne "NULL"} { lappend ties $old }
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_net_[$flop getName]]
      $qn connect $net
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  if {$old ne "NULL"} { lappend ties $old }
}

set low_net [lindex $ties 0]
foreach tie_net [lrange $ties 1 end] {
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

set broken {}
foreach flop $flops {
  if {[string match {valid_q$*_} [$flop getName]]} { lappend broken $flop }
}
if {[llength $broken] != 1} {
  error "stitch.tcl: expected one valid_q flop, found [llength $broken]"
}
[[lindex $broken 0] findITerm CLK] connect $low_net
puts "stitch.tcl: [llength $flops] flops on two chains, clock of [[lindex $broken 0] getName] tied low"

write_db $::env(ERRORS_OUT_ODB)
