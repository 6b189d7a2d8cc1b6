# Planner tests of the port pairs of a fresh pass 1 (tclsh pairs.tcl, arguments as
# tests/unit/run.tcl; tclsh pairs.tcl -write FOLDER writes the cases)

namespace eval test {}
namespace eval pairs {
    variable here [file dirname [file normalize [info script]]]
    variable unit [file normalize [file join $here .. .. .. tests unit]]
    variable folder [file normalize [file join $here .. .. .. tests cases planner pairs]]
}
source [file join $pairs::unit reorder.tcl]

# Case builders

proc pairs::x {um} { expr {1080 + int(round(($um * 1000 - 1080) / 54.0)) * 54} }
proc pairs::y {um} { expr {1080 + int(round(($um * 1000 - 1080) / 270.0)) * 270} }

# The builder's scan ports moved apart: pair i at FROM + i * PITCH um along the south edge
proc pairs::spread_ports {chains from pitch} {
    for {set i 0} {$i < $chains} {incr i} {
        set along [expr {int(round(($from + $i * $pitch) * 1000))}]
        dict set ::gs::state(port,scan_in\[$i\]) x $along
        dict set ::gs::state(port,scan_out\[$i\]) x [expr {$along + 1000}]
        lset ::gs::state(inst,u_tie_so_$i) 1 [expr {$along + 1000}]
    }
}

# A receive fall class at the east end of the core ahead of a receive rise class spread from west
# to east. The rise class sweeps east to west after the fall piece, so the cut gives the east strip
# to the westernmost port pair and the west strip to the easternmost.
proc pairs::case_sweep {} {
    gs::begin pairs_sweep place
    gs::note "fall flops in the east ahead of a rise class across the core, four port pairs 30 um apart"
    gs::scan_setup 4
    spread_ports 4 20 30
    gs::clock_port clk_rx 800 0 30000
    gs::line "spec mix_all"
    for {set k 0} {$k < 20} {incr k} {
        gs::flop f_q\[$k\] SDFLx1 [x [expr {114 + 1.404 * ($k % 10)}]] [y [expr {60 + 2.16 * ($k / 10)}]] clk_rx
    }
    for {set k 0} {$k < 100} {incr k} {
        gs::flop r_q\[$k\] SDFHx1 [x [expr {10 + 6 * ($k % 20)}]] [y [expr {20 + 5.4 * ($k / 20)}]] clk_rx
    }
}

proc pairs::cases {} {
    lsort [lmap name [info procs ::pairs::case_*] { string range [namespace tail $name] 5 end }]
}

proc pairs::write_case {name folder} {
    case_$name
    set path [file join $folder pairs_$name.snap]
    gs::write $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    rp::write $path [string map {tests/unit/gensnap.tcl src/planner/tests/pairs.tcl} $text]
}

proc pairs::snapshot {name} {
    variable folder
    return [file join $folder pairs_$name.snap]
}

# Running and checks

proc pairs::run {snapPath} {
    set result [t::run_planner $snapPath]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for [file tail $snapPath] (status [dict get $result status]: [dict get $result stderr])"
    }
    return [dict get $result plan]
}

proc pairs::plan {name} {
    set path [snapshot $name]
    set plan [run $path]
    pc::load $path $plan
    return $plan
}

proc pairs::flops_of {id} {
    global P
    lmap elem $P(elems,$id) { expr {[dict get $elem bits] ? [dict get $elem inst] : [continue]} }
}

# Port hops of chain ID, in its order, if it ran between the ports of chain PAIR
proc pairs::port_hops {id pair} {
    global S N P
    lassign $P(chain,$pair) in out
    set flops [flops_of $id]
    expr {[pc::distance_um S [pc::port_xy S $in] [pc::centre S N [lindex $flops 0]]] +
          [pc::distance_um S [pc::centre S N [lindex $flops end]] [pc::port_xy S $out]]}
}

proc pairs::group_of {id} {
    global PC
    set class $PC(class,[lindex [flops_of $id] 0])
    dict for {group classes} [pc::groups] {
        if {$class in $classes} { return $group }
    }
    return ""
}

# In these cases no two chains of a group shorten their port hops by more than 0.5 um by trading
# their port pairs
proc pairs::check_pairs {} {
    global P
    set failures {}
    foreach a $P(chains) {
        foreach b $P(chains) {
            if {$a >= $b || [group_of $a] ne [group_of $b]} continue
            set now [expr {[port_hops $a $a] + [port_hops $b $b]}]
            set traded [expr {[port_hops $a $b] + [port_hops $b $a]}]
            if {$traded < $now - 0.5} {
                lappend failures [format "pairs: chains %s and %s take %.1f um of port hops, %.1f um with their port pairs traded" \
                    $a $b $now $traded]
            }
        }
    }
    return $failures
}

# The chain and elem lines of a plan
proc pairs::chain_lines {path} {
    set handle [open $path]
    set lines [lmap line [split [read $handle] \n] { expr {[lindex $line 0] in {chain elem} ? $line : [continue]} }]
    close $handle
    return $lines
}

# Tests

proc test::pairs_sweep {} {
    pairs::plan sweep
    t::require [pc::check_all]
    t::require [pairs::check_pairs]
}

# The fresh plan's chains as previous chains: the drop keeps every chain on its own port pair
proc test::pairs_drop_keeps {} {
    global P
    set base [pairs::snapshot sweep]
    set fresh [pairs::plan sweep]
    set handle [open $base]
    set text [read $handle]
    close $handle
    append text "spec option change_cost_um 20\n"
    foreach id $P(chains) {
        lassign $P(chain,$id) in out
        append text "previous_chain $id $in $out\n"
        foreach flop [pairs::flops_of $id] { append text "previous $id $flop\n" }
    }
    set snapPath [rp::write [file join $t::work pairs_drop_keeps.snap] $text]
    set kept [pairs::run $snapPath]
    if {[pairs::chain_lines $kept] ne [pairs::chain_lines $fresh]} {
        t::fail "drop: the chains differ from the fresh plan whose chains they had as previous chains"
    }
}

# The cut's chains on the port pairs in port order, as the pass first had it, and the same
# chains on the pairs that the planner chose
proc test::checker_pairs_sweep {} {
    global P
    set snapPath [pairs::snapshot sweep]
    pairs::plan sweep
    set chains [lmap id [lsort -integer $P(chains)] { pairs::flops_of $id }]
    pc::load_snapshot $snapPath
    pc::load $snapPath [rp::write [file join $t::work sweep.good.txt] [rp::build $chains]]
    t::require [pc::check_all]
    t::require [pairs::check_pairs]
    set byStrip [lsort -command pairs::east_first $chains]
    pc::load_snapshot $snapPath
    pc::load $snapPath [rp::write [file join $t::work sweep.wrong.txt] [rp::build $byStrip]]
    t::require [pc::check_all]
    t::expect_caught pairs "the east strip on the westernmost port pair" [pairs::check_pairs]
}

proc pairs::east_first {one two} {
    global S N0
    foreach name {one two} {
        set total 0.0
        foreach flop [set $name] { set total [expr {$total + [lindex [pc::centre S N0 $flop] 0]}] }
        set mean($name) [expr {$total / [llength [set $name]]}]
    }
    expr {$mean(one) > $mean(two) ? -1 : ($mean(one) < $mean(two) ? 1 : 0)}
}

# The committed cases are what the builders write now
proc test::pairs_cases_current {} {
    reorder::check_cases_current pairs
}

if {[lindex $argv 0] eq "-write"} {
    source [file join $pairs::unit gensnap.tcl]
    source [file join $pairs::unit refplan.tcl]
    file mkdir [lindex $argv 1]
    foreach name [pairs::cases] { pairs::write_case $name [lindex $argv 1] }
    exit 0
}

source [file join $pairs::unit run.tcl]
