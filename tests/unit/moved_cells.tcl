# Planner tests of old scan cells on hops that pass 2 takes apart (tclsh moved_cells.tcl, arguments as
# run.tcl; tclsh moved_cells.tcl -write FOLDER writes the cases)

namespace eval test {}
namespace eval moved {
    variable folder [file normalize [file join [file dirname [info script]] .. cases planner moved_cells]]
    variable here [file dirname [file normalize [info script]]]
}
source [file join $moved::here reorder.tcl]
namespace eval moved { namespace import ::reorder::* }

# Cases

proc moved::begin {design note} {
    set ::reorder::leaves 0
    gs::begin $design cts
    gs::note $note
    gs::scan_setup 2
    gs::clock_port clk_core 800 0 30000
    gs::line "spec mix_all"
    gs::line "spec option hold_target_ps 20"
    # the worst functional slack is off the chains, so no driver is protected
    gs::port func_in input 0 60000
    gs::gate u_logic INVx1 19980 60210 func_in logic_out
    gs::timing "slack u_logic Y 50"
}

# A delay cell or buffer of an earlier round, placed to the left of LOAD,
# between the scan input of LOAD and the net that drives it
proc moved::old_cell {name master load} {
    lassign $gs::state(inst,$load) cell x y
    set width [dict get {HB1xp67 216 BUFx2 270} $master]
    gs::inst $name $master [expr {$x - $width}] $y
    set net [regsub {^scan_} $name scan_net_]
    gs::pin $name A $gs::state(pin,$load,SI)
    gs::pin $name Y $net
    gs::repin $load SI $net
}

# Chain 0 runs along the lower row and chain 1 along the upper row, 2.7 um
# apart, except that a3 of chain 0 sits in the upper row and b3 of chain 1
# right below it in the lower row. Changing a3 and b3 over straightens both
# chains. An earlier round left delay cells on the hops into a1, into a3 and
# out of a3, and a buffer on the hop into b3. Every hop meets the hold
# target bare, so no cell is needed on any hop.
proc moved::case_swap {} {
    begin moved_cells_swap "pass 2: two chains whose flops a3 and b3 are placed in each other's rows, old cells on their hops"
    for {set i 0} {$i < 8} {incr i} {
        set x [expr {10800 + 5400 * $i}]
        set lower [expr {$i == 3 ? 4860 : 2160}]
        set upper [expr {$i == 3 ? 2160 : 4860}]
        flop a$i SDFHx1 $x $lower clk_core 300
        flop b$i SDFHx1 $x $upper clk_core 300
    }
    built 0 {a0 a1 a2 a3 a4 a5 a6 a7}
    built 1 {b0 b1 b2 b3 b4 b5 b6 b7}
    old_cell scan_hold_0_1 HB1xp67 a1
    old_cell scan_hold_0_2 HB1xp67 a3
    old_cell scan_hold_0_3 HB1xp67 a4
    old_cell scan_buffer_1_1 BUFx2 b3
}

proc moved::built {id names} {
    gs::built_chain $id [lmap name $names { list $name SI QN 1 }]
}

proc moved::cases {} {
    lsort [lmap name [info procs ::moved::case_*] { string range [namespace tail $name] 5 end }]
}

proc moved::write_case {name folder} {
    case_$name
    set path [file join $folder moved_cells_$name.snap]
    gs::write $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    rp::write $path [string map {gensnap.tcl moved_cells.tcl} $text]
}

proc moved::snapshot {name} {
    variable folder
    return [file join $folder moved_cells_$name.snap]
}

proc moved::plan {name} {
    set result [t::run_planner [snapshot $name]]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for $name (status [dict get $result status]: [dict get $result stderr])"
    }
    pc::load [snapshot $name] [dict get $result plan]
    return $result
}

# Hops as built and as planned

# Every hop of the chains as built, as {chain driver load cells}, the cells
# in order from the driver
proc moved::built_hops {} {
    global S
    set hops {}
    foreach key [lsort [array names S chain,*]] {
        set id [string range $key 6 end]
        lassign $S(chain,$id) in out
        set driver @$in
        foreach elem $S(elems,$id) {
            lassign $elem inst inPin
            lappend hops [list $id $driver $inst [pc::hop_cells $inst $inPin N0 D0]]
            set driver $inst
        }
        lappend hops [list $id $driver @$out [pc::hop_cells @ $out N0 D0]]
    }
    return $hops
}

proc moved::planned_hops {} {
    global P
    set hops {}
    foreach id $P(chains) {
        foreach hop [pc::chain_hops $id] {
            lassign $hop driver driverPin load loadPin
            set cells [expr {$load eq "@" ? [pc::hop_cells_port $loadPin] : [pc::hop_cells $load $loadPin]}]
            if {$driver eq "@"} { set driver @$driverPin }
            if {$load eq "@"} { set load @$loadPin }
            lappend hops [list $id $driver $load $cells]
        }
    }
    return $hops
}

proc moved::planned_chain_of {inst} {
    global PC
    expr {[info exists PC(chainOf,$inst)] ? $PC(chainOf,$inst) : ""}
}

# Checks, each returning failures that start with its name

# Every scan cell on a hop as built is either removed by the plan or still on
# a hop that joins the same two elements. A cell left on the old driver's net
# with nothing behind it forks the chain.
proc moved::check_old_cells {} {
    global N
    set failures {}
    set planned [planned_hops]
    foreach hop [built_hops] {
        lassign $hop id driver load cells
        foreach cell $cells {
            if {[info exists N(removed,$cell)]} continue
            set found ""
            foreach candidate $planned {
                if {$cell in [lindex $candidate 3]} { set found $candidate }
            }
            if {$found eq ""} {
                set output [lmap key [array names N pin,$cell,*] { set N($key) }]
                lappend failures "cells: $cell, built on chain $id from $driver to $load, is neither removed nor on a planned hop (its nets: [join [lsort $output] {, }])"
                continue
            }
            lassign $found newId newDriver newLoad
            if {$newDriver ne $driver || $newLoad ne $load} {
                lappend failures "cells: $cell, built on chain $id from $driver to $load, is on the planned hop of chain $newId from $newDriver to $newLoad"
            }
        }
    }
    return $failures
}

# The case has work to do only when a flop at either end of a hop that holds
# old cells ends on another chain, so that the hop is gone from both chains
proc moved::check_moved {} {
    set moved {}
    foreach hop [built_hops] {
        lassign $hop id driver load cells
        if {![llength $cells]} continue
        foreach flop [list $driver $load] {
            if {[string index $flop 0] eq "@"} continue
            set now [planned_chain_of $flop]
            if {$now ne "" && $now ne $id && $flop ni $moved} { lappend moved $flop }
        }
    }
    if {![llength $moved]} {
        return [list "case: every flop at the end of a hop with old cells stays on its chain"]
    }
    puts "case: flops on hops with old cells moved to another chain: [join [lsort $moved] { }]"
    return {}
}

# Straightening both rows saves about twice 5.4 um, so the reorder has a
# reason to change a3 and b3 over
proc moved::check_swap_case {} {
    set before [expr {[wire {a0 a1 a2 a3 a4 a5 a6 a7}] + [wire {b0 b1 b2 b3 b4 b5 b6 b7}]}]
    set after [expr {[wire {a0 a1 a2 b3 a4 a5 a6 a7}] + [wire {b0 b1 b2 a3 b4 b5 b6 b7}]}]
    if {$before - $after < 5.0} {
        return [list [format "case: a3 and b3 changed over save only %.2f um" [expr {$before - $after}]]]
    }
    puts [format "case: a3 and b3 changed over save %.2f um" [expr {$before - $after}]]
    return {}
}

# Tests

# Flops change chains, and every old cell on a hop that is taken apart is
# removed rather than left on its old driver's net
proc test::moved_cells_swap {} {
    pc::load_snapshot [moved::snapshot swap]
    t::require [moved::check_swap_case]
    set built [moved::built_hops]
    puts "built hops with cells: [lmap hop $built { expr {[llength [lindex $hop 3]] ? $hop : [continue]} }]"

    moved::plan swap
    foreach id {0 1} { puts "chain $id planned: [lmap elem $::P(elems,$id) { dict get $elem inst }]" }
    t::require [moved::check_moved]
    t::require [moved::check_old_cells]
    t::require [pc::check_all]
}

proc test::moved_cells_cases_current {} {
    reorder::check_cases_current moved
}

# Plans with an old cell left behind or carried to another hop, and chains
# kept as built, fed to the same checks
proc test::checker_moved_cells_checks {} {
    set result [moved::plan swap]
    set handle [open [dict get $result plan]]
    set text [read $handle]
    close $handle
    t::require [moved::check_old_cells]

    # the cell into a3 left on a2's net
    set path [rp::write [file join $t::work left.txt] [rp::edit $text "remove scan_hold_0_2" ""]]
    pc::load [moved::snapshot swap] $path
    t::expect_caught cells "scan_hold_0_2 left on the net of a2" [moved::check_old_cells] "*scan_hold_0_2*neither removed*"

    # the buffer into b3 carried along with b3 to chain 0, where it drives
    # b3 from a2 on the hop that replaces the one from a2 to a3
    set edited [rp::edit $text "remove scan_buffer_1_1" ""]
    set edited [rp::edit $edited "connect b3 SI a2_qn" "connect scan_buffer_1_1 A a2_qn"]
    pc::load [moved::snapshot swap] [rp::write [file join $t::work carried.txt] $edited]
    t::expect_caught cells "scan_buffer_1_1 carried to the hop from a2 to b3" [moved::check_old_cells] "*scan_buffer_1_1*planned hop of chain 0 from a2 to b3*"

    # the chains as built, with every old cell where it was
    pc::load_snapshot [moved::snapshot swap]
    set chains {{a0 a1 a2 a3 a4 a5 a6 a7} {b0 b1 b2 b3 b4 b5 b6 b7}}
    pc::load [moved::snapshot swap] [rp::write [file join $t::work built.txt] [rp::build $chains -auto 0 -ports 0]]
    t::expect_caught case "chains kept as built" [moved::check_moved]
}

# A case that differs from what its builder writes
proc test::checker_moved_cells_cases {} {
    reorder::check_edited_case moved swap {a3 SDFHx1_ASAP7_75t_R 27000 4860} \
        {a3 SDFHx1_ASAP7_75t_R 27054 4860} test::moved_cells_cases_current *moved_cells_swap.snap*
}

if {[lindex $argv 0] eq "-write"} {
    source [file join $moved::here gensnap.tcl]
    source [file join $moved::here refplan.tcl]
    file mkdir [lindex $argv 1]
    foreach name [moved::cases] { moved::write_case $name [lindex $argv 1] }
    exit 0
}

source [file join $moved::here run.tcl]
