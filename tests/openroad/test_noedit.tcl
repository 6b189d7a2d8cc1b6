# Read and write without an edit, in the database's order and shuffled
source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_design [file join $work_dir tiny_place.odb] [file join $case_dir tiny.sdc]

set out [file join $work_dir noedit]
file delete -force $out
file mkdir $out

# DEF has no LOCKED or FIRM status and no routing layer settings, so the shuffle must set them again
[[ord::get_db_block] findInst ra0] setPlacementStatus LOCKED
[[ord::get_db_block] findInst ra1] setPlacementStatus FIRM
set block [ord::get_db_block]
$block setMinRoutingLayer 2
$block setMaxRoutingLayer 7
$block setMinLayerForClock 4
$block setMaxLayerForClock 7
odb::dbDoubleProperty_create $block limit_sizing_area 4.0
odb::dbBoolProperty_create $block {bus_msb_first din tiny} 1
proc layer_settings {block} {
  list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] \
    [$block getMaxLayerForClock]
}
set start [design_dump]
set order [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]

proc dump_of {odb} {
  set ::env(ALNASL_DUMP_ODB) $odb
  exec [ord::get_exe_path] -no_init -no_splash -exit [file join $::test_dir dump_db.tcl] \
    >& $odb.log
  return [list [string trimright [read_file $odb.dump] \n] [split [string trim [read_file $odb.order]] \n]]
}

alnasl_scan -noedit -odb [file join $out plain.odb]
alnasl_scan -noedit -shuffle 5 -odb [file join $out shuffled.odb] -verilog [file join $out shuffled.v]
alnasl_scan -noedit -shuffle 6 -odb [file join $out other.odb]
check {[design_dump] eq $start} "the session's database is unchanged"

lassign [dump_of [file join $out plain.odb]] plain_dump plain_order
check {$plain_dump eq $start && $plain_order eq $order} "plain write keeps netlist, placement and order"
lassign [dump_of [file join $out shuffled.odb]] shuffled_dump shuffled_order
check {$shuffled_dump eq $start} "shuffled write keeps netlist and placement"
check {$shuffled_order ne $order && [lsort $shuffled_order] eq [lsort $order]} \
  "shuffled write changes the instance order"
set file [open [file join $out layers.tcl] w]
puts $file [list read_db [file join $out shuffled.odb]]
puts $file {puts "layers [list [[ord::get_db_block] getMinRoutingLayer] [[ord::get_db_block] getMaxRoutingLayer] [[ord::get_db_block] getMinLayerForClock] [[ord::get_db_block] getMaxLayerForClock]]"}
puts $file {puts "properties [[odb::dbDoubleProperty_find [ord::get_db_block] limit_sizing_area] getValue] [[odb::dbBoolProperty_find [ord::get_db_block] {bus_msb_first din tiny}] getValue]"}
close $file
set shuffled_layers missing
set shuffled_properties missing
catch {exec [ord::get_exe_path] -no_init -no_splash -exit [file join $out layers.tcl]} layers_log
regexp {layers ([-0-9 ]+)} $layers_log -> shuffled_layers
regexp {properties ([^\n]+)} $layers_log -> shuffled_properties
check {[string trim $shuffled_properties] eq "4.0 1"} "shuffled write keeps the block's properties (got $shuffled_properties)"
check {[string trim $shuffled_layers] eq [layer_settings $block]} \
  "shuffled write keeps the routing layer settings ([layer_settings $block], got $shuffled_layers)"
lassign [dump_of [file join $out other.odb]] other_dump other_order
check {$other_order ne $shuffled_order} "another seed gives another order"
check {[file exists [file join $out shuffled.v]]} "shuffled write gives Verilog"

# The dump comparison must see a moved instance
set inst [[ord::get_db_block] findInst ra2]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
check {[design_dump] ne $start} "the dump sees a moved instance"
$inst setLocation $x $y

expect_error {alnasl_scan -noedit -shuffle seven -odb [file join $out bad.odb]} \
  "alnasl-scan: -shuffle takes an integer seed*" "a seed must be an integer"
expect_error {alnasl_scan -noedit -shuffle 5} "alnasl-scan: -noedit needs -odb" "-noedit needs -odb"
finish
