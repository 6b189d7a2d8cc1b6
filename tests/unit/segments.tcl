# Planner tests of the pass-2 segment moves (tclsh segments.tcl, arguments as run.tcl;
# tclsh segments.tcl -write FOLDER writes the cases)

namespace eval test {}
namespace eval seg {
    variable folder [file normalize [file join [file dirname [info script]] .. cases planner segments]]
    variable here [file dirname [file normalize [info script]]]
}
source [file join $seg::here reorder.tcl]
namespace eval seg { namespace import ::reorder::* }

# Cases

# Two columns of flops joined along the bottom row. The chain as built
# carries f2 and f3 out to the far column in the wrong direction.
proc seg::case_wire {} {
    begin segments_wire "pass 2: one two-flop segment, moved and turned, shortens the chain" clk_core
    foreach {name x y} {
        f0 8100 4860  f1 8100 7560  f2 13500 2160  f3 18900 2160
        f4 24300 7560  f5 24300 4860  f6 24300 2160
    } {
        flop $name SDFHx1 $x $y clk_core 300
    }
    built {f0 f1 f2 f3 f4 f5 f6}
}

# The latch was legalized 2.7 um to the east of a2, which launches it
proc seg::case_lockup {} {
    begin segments_lockup "pass 2: a core piece ending in a lockup latch, then a transmit piece" {clk_core clk_tx}
    foreach {name x y} {a0 11988 3240  a1 16038 2700  a2 20088 2160  a3 24030 2700  a4 28080 2160} {
        flop $name SDFHx1 $x $y clk_core 300
    }
    foreach {name x y} {b0 32076 2160  b1 36018 2160} {
        flop $name SDFHx1 $x $y clk_tx 300
    }
    gs::inst scan_lockup_0_1 DLLx1 24138 2160
    gs::pin scan_lockup_0_1 CLK clk_leaf_a2
    gs::pin scan_lockup_0_1 Q scan_net_0_1
    gs::shift_figures scan_lockup_0_1 CLK 300 450 {35 70} D 8 30
    built {a1 a0 a3 a4 a2 {scan_lockup_0_1 D Q 0} b0 b1}
}

# d0, d1 and d2 sit in three rows one above the other with their clocks
# 50 ps apart, so only the hops from later to earlier clocks meet the target
proc seg::case_direction {} {
    begin segments_direction "pass 2: a three-flop segment on staggered clocks, built early to late" clk_core
    foreach {name x y arrival} {
        c0 8208 10260 300  c1 12042 11070 300  d0 14742 8640 300  d1 14742 8910 350
        d2 14742 9180 400  c2 19224 14040 300  c3 23274 3240 300
    } {
        flop $name SDFHx1 $x $y clk_core $arrival
    }
    built {c0 c1 d0 d1 d2 c2 c3}
}

# A fall piece and a rise piece of one clock whose flops are mixed over the
# same area
proc seg::case_pieces {} {
    begin segments_pieces "pass 2: a fall piece and a rise piece over the same area" clk_core
    foreach {name x y} {g0 20898 7830  g1 15444 3780  g2 13230 1620  g3 17442 10260} {
        flop $name SDFLx1 $x $y clk_core 300
    }
    foreach {name x y} {h0 20898 2970  h1 17334 11070  h2 9180 8100  h3 12744 9180} {
        flop $name SDFHx1 $x $y clk_core 300
    }
    built {g1 g2 g3 g0 h0 h1 h3 h2}
}

proc seg::cases {} {
    lsort [lmap name [info procs ::seg::case_*] { string range [namespace tail $name] 5 end }]
}

proc seg::write_case {name folder} {
    case_$name
    set path [file join $folder segments_$name.snap]
    gs::write $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    rp::write $path [string map {gensnap.tcl segments.tcl} $text]
}

proc seg::snapshot {name} {
    variable folder
    return [file join $folder segments_$name.snap]
}

proc seg::plan {name} {
    set result [t::run_planner [snapshot $name]]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for $name (status [dict get $result status]: [dict get $result stderr])"
    }
    pc::load [snapshot $name] [dict get $result plan]
}


# Case properties, checked on the snapshot before the plan is judged

# No swap, reversal or one-flop move of the built chain saves wire, and the
# expected order is the shortest of all
proc seg::check_wire_case {built expected} {
    set failures {}
    set start [wire $built]
    foreach item [simple_moves $built 0 [expr {[llength $built] - 1}]] {
        lassign $item what order
        if {[wire $order] < $start - 0.01} {
            lappend failures [format "case: %s saves %.2f um of wire on {%s}" $what [expr {$start - [wire $order]}] $built]
        }
    }
    lassign [cheapest [permutations $built] seg::wire] best bestWire second
    if {$best ne $expected || $second - $bestWire < 1.0} {
        lappend failures [format "case: the shortest order is {%s} at %.2f um, the next %.2f um" $best $bestWire $second]
    }
    foreach driver [lrange $expected 0 end-1] load [lrange $expected 1 end] {
        if {[charge $driver $load] > 0} { lappend failures "case: the hop from $driver to $load is short of hold" }
    }
    return $failures
}

# The latch keeps its place and its launcher: every order of the rest of the
# piece with a2 last, and the move of a3 and a4 to just after a2 that would
# save wire if a2 were free to shift
proc seg::check_lockup_case {built expected} {
    set failures {}
    set piece {a0 a1 a3 a4}
    set tail [lrange $built 4 end]
    set orders [lmap order [permutations $piece] { concat $order $tail }]
    lassign [cheapest $orders seg::wire] best bestWire second
    if {$best ne $expected || $second - $bestWire < 1.0} {
        lappend failures [format "case: with a2 before the latch the shortest order is {%s} at %.2f um, the next %.2f um" \
            $best $bestWire $second]
    }
    set across [move $expected [lsearch -exact $expected a3] 2 [lsearch -exact $expected a2] after]
    set saving [expr {[wire $expected] - [wire $across]}]
    if {$saving < 1.0} {
        lappend failures [format "case: moving a3 and a4 after a2 saves only %.2f um" $saving]
    } else {
        puts [format "case: moving a3 and a4 after a2 would save %.2f um ({%s})" $saving $across]
    }
    return $failures
}

# The expected order is the cheapest of all by route length and hold
# charge and all its hops meet the target. The segment moved to the chain
# start as it is costs more than the chain as built, and turned it costs
# less, though unturned it takes less wire.
proc seg::check_direction_case {built expected} {
    set failures {}
    lassign [cheapest [permutations $expected] seg::cost] best bestCost second
    if {$best ne $expected || $second - $bestCost < 1.0} {
        lappend failures [format "case: the cheapest order is {%s} at %.2f um, the next %.2f um" $best $bestCost $second]
    }
    foreach driver [lrange $expected 0 end-1] load [lrange $expected 1 end] {
        if {[charge $driver $load] > 0} { lappend failures "case: the hop from $driver to $load is short of hold" }
    }
    set plain [move $built 2 3 0 before]
    set turned [move $built 2 3 0 before 1]
    if {$turned ne $expected} { lappend failures "case: the segment turned at the start gives {$turned}, not {$expected}" }
    if {[cost $plain] <= [cost $built] || [cost $turned] >= [cost $built] - 0.01 || [wire $plain] >= [wire $turned]} {
        lappend failures [format "case: built %.2f um, {%s} %.2f um with %.2f um of wire, {%s} %.2f um with %.2f um of wire" \
            [cost $built] $plain [cost $plain] [wire $plain] $turned [cost $turned] [wire $turned]]
    }
    return $failures
}

# The expected order is the cheapest that keeps each piece's flops, and a
# segment of fall flops moved into the rise piece would save wire
proc seg::check_pieces_case {built expected} {
    set failures {}
    set falls [lrange $built 0 3]
    set rises [lrange $built 4 7]
    set orders {}
    foreach fall [permutations $falls] {
        foreach rise [permutations $rises] { lappend orders [concat $fall $rise] }
    }
    lassign [cheapest $orders seg::cost] best bestCost second
    if {$best ne $expected || $second - $bestCost < 1.0} {
        lappend failures [format "case: the cheapest order by pieces is {%s} at %.2f um, the next %.2f um" $best $bestCost $second]
    }
    set across [move $expected [lsearch -exact $expected g3] 2 [lsearch -exact $expected h0] after 1]
    set saving [expr {[cost $expected] - [cost $across]}]
    if {$saving < 1.0} {
        lappend failures [format "case: moving g3 and g0 into the rise piece saves only %.2f um" $saving]
    } else {
        puts [format "case: moving g3 and g0 into the rise piece would save %.2f um ({%s})" $saving $across]
    }
    return $failures
}

# Tests

# Built at 57.59 um. Moving f2 and f3 to just after f6, turned, gives
# 46.79 um: 6.22 from scan_in[0], 2.70, 16.20, 2.70, 2.70, 5.40, 5.40 and
# 5.47 into scan_out[0].
proc test::segments_wire {} {
    set expected {f0 f1 f4 f5 f6 f3 f2}
    pc::load_snapshot [seg::snapshot wire]
    set built [seg::built_order]
    t::require [seg::check_wire_case $built $expected]
    if {abs([seg::wire $expected] - 46.79) > 0.005} {
        t::fail [format "case: the expected order takes %.3f um, not 46.79 um" [seg::wire $expected]]
    }
    puts [format "wire: built %.2f um, expected %.2f um" [seg::wire $built] [seg::wire $expected]]

    seg::plan wire
    t::require [pc::check_all]
    t::require [seg::check_order $expected [seg::planned]]
    t::require [seg::check_wire 46.79 [seg::stat wire_um]]
    t::require [seg::check_hold]
}

# a1 and a0 are built the wrong way round; the reorder must put them right
# and leave a2 against the latch
proc test::segments_lockup {} {
    set expected {a0 a1 a3 a4 a2 scan_lockup_0_1 b0 b1}
    pc::load_snapshot [seg::snapshot lockup]
    t::require [seg::check_lockup_case [seg::built_order] $expected]

    seg::plan lockup
    t::require [pc::check_all]
    t::require [seg::check_launcher scan_lockup_0_1 a2 [seg::planned]]
    t::require [seg::check_order $expected [seg::planned]]
    t::require [seg::check_wire [seg::wire $expected] [seg::stat wire_um]]
    t::require [seg::check_hold]
}

# As built the chain is as short as any order (62.34 um) but its hops into d1
# and d2 are 15 ps short, which costs 77.51 um. Moved to the start as they
# are, the three flops cost 83.48 um (68.32 um of wire, the same two hops
# short). Turned, they cost 69.40 um, all of it wire.
proc test::segments_direction {} {
    set expected {d2 d1 d0 c0 c1 c2 c3}
    pc::load_snapshot [seg::snapshot direction]
    set built [seg::built_order]
    t::require [seg::check_direction_case $built $expected]
    foreach {what order} [list built $built "as it is" [seg::move $built 2 3 0 before] turned $expected] {
        puts [format "direction: %s %.2f um, %.2f um of wire" $what [seg::cost $order] [seg::wire $order]]
    }

    seg::plan direction
    t::require [pc::check_all]
    t::require [seg::check_order $expected [seg::planned]]
    t::require [seg::check_wire [seg::wire $expected] [seg::stat wire_um]]
    t::require [seg::check_hold]
}

# Built at 70.17 um, 61.43 um with g1 and g2 changed round. The shortest
# order of all mixes the classes at 46.47 um.
proc test::segments_pieces {} {
    pc::load_snapshot [seg::snapshot pieces]
    set built [seg::built_order]
    set expected {g2 g1 g3 g0 h0 h1 h3 h2}
    t::require [seg::check_pieces_case $built $expected]
    puts [format "pieces: built %.2f um, expected %.2f um" [seg::cost $built] [seg::cost $expected]]

    seg::plan pieces
    t::require [pc::check_all]
    t::require [seg::check_pieces $built [seg::planned]]
    t::require [seg::check_order $expected [seg::planned]]
    t::require [seg::check_wire [seg::wire $expected] [seg::stat wire_um]]
}

# The committed cases are what the builders above write now
proc test::segments_cases_current {} {
    reorder::check_cases_current seg
}

# Wrong orders and figures fed to the same checks
proc test::checker_segments_checks {} {
    global P
    pc::load_snapshot [seg::snapshot wire]
    t::require [seg::check_order {f0 f1 f4 f5 f6 f3 f2} {f0 f1 f4 f5 f6 f3 f2}]
    t::expect_caught order "the segment moved but not turned" [seg::check_order {f0 f1 f4 f5 f6 f3 f2} {f0 f1 f4 f5 f6 f2 f3}]
    t::expect_caught wire "wire_um of the order as built" [seg::check_wire 46.79 57.6]
    t::expect_caught wire "a missing wire_um" [seg::check_wire 46.79 ""]
    t::expect_caught case "a built order that one swap improves" [seg::check_wire_case {f0 f1 f3 f2 f4 f5 f6} {f0 f1 f4 f5 f6 f3 f2}]
    t::expect_caught case "a wrong optimum" [seg::check_wire_case {f0 f1 f2 f3 f4 f5 f6} {f0 f1 f4 f5 f6 f2 f3}]

    set P(stats) {hold_cells 2 worst_hold_slack_ps 20.6}
    t::expect_caught hold "delay cells where none are needed" [seg::check_hold]
    set P(stats) {hold_cells 0 worst_hold_slack_ps -15.0}
    t::expect_caught hold "a hop short of the target" [seg::check_hold]

    pc::load_snapshot [seg::snapshot lockup]
    t::require [seg::check_launcher scan_lockup_0_1 a2 {a0 a1 a3 a4 a2 scan_lockup_0_1 b0 b1}]
    t::expect_caught latch "a3 and a4 moved between a2 and the latch" \
        [seg::check_launcher scan_lockup_0_1 a2 {a0 a1 a2 a3 a4 scan_lockup_0_1 b0 b1}]
    t::expect_caught latch "a2 moved off the latch" [seg::check_launcher scan_lockup_0_1 a2 {a0 a2 a1 a3 a4 scan_lockup_0_1 b0 b1}]
    t::expect_caught case "a wrong optimum with a2 last" \
        [seg::check_lockup_case [seg::built_order] {a0 a1 a4 a3 a2 scan_lockup_0_1 b0 b1}]

    pc::load_snapshot [seg::snapshot direction]
    t::expect_caught case "the segment unturned taken as expected" \
        [seg::check_direction_case [seg::built_order] {d0 d1 d2 c0 c1 c2 c3}]

    pc::load_snapshot [seg::snapshot pieces]
    set built [seg::built_order]
    t::require [seg::check_pieces $built {g2 g1 g3 g0 h0 h1 h3 h2}]
    t::expect_caught pieces "g3 and g0 carried into the rise piece" [seg::check_pieces $built {g2 g1 h0 g0 g3 h1 h3 h2}]
    t::expect_caught pieces "h0 and g0 changing places" [seg::check_pieces $built {g2 g1 g3 h0 g0 h1 h3 h2}]
    t::expect_caught case "a wrong optimum by pieces" [seg::check_pieces_case $built {g1 g2 g3 g0 h0 h1 h3 h2}]
}

# A case that differs from what its builder writes
proc test::checker_segments_cases {} {
    reorder::check_edited_case seg wire {f3 SDFHx1_ASAP7_75t_R 18900 2160} \
        {f3 SDFHx1_ASAP7_75t_R 18954 2160} test::segments_cases_current *segments_wire.snap*
}

if {[lindex $argv 0] eq "-write"} {
    source [file join $seg::here gensnap.tcl]
    source [file join $seg::here refplan.tcl]
    file mkdir [lindex $argv 1]
    foreach name [seg::cases] { seg::write_case $name [lindex $argv 1] }
    exit 0
}

source [file join $seg::here run.tcl]
