# Planner tests of the kicks after the pass-2 reorder moves (tclsh kicks.tcl, arguments as run.tcl;
# tclsh kicks.tcl -write FOLDER writes the cases)

namespace eval test {}
namespace eval kick {
    variable folder [file normalize [file join [file dirname [info script]] .. cases planner kicks]]
    variable here [file dirname [file normalize [info script]]]
}
source [file join $kick::here reorder.tcl]
namespace eval kick { namespace import ::reorder::* }

# Cases

proc kick::shuffle {items} {
    for {set i [expr {[llength $items] - 1}]} {$i > 0} {incr i -1} {
        set items [swap $items $i [gs::rand [expr {$i + 1}]]]
    }
    return $items
}

proc kick::case_determinism {} {
    begin kicks_determinism "pass 2: sixty core flops scattered over the block, chained in a random order" clk_core
    gs::srand 11
    set names {}
    foreach slot [gs::slots 60 10800 1080 50000 17280] {
        set name q[llength $names]
        flop $name SDFHx1 {*}$slot clk_core 300
        lappend names $name
    }
    built [shuffle $names]
}

# c31 launches the latch from the middle of the core flops, so a core piece
# free to end anywhere would end nearer the transmit flops
proc kick::case_lockup {} {
    begin kicks_lockup "pass 2: 32 core flops ending in a lockup latch, then eight transmit flops" {clk_core clk_tx}
    gs::srand 23
    set core {}
    foreach slot [gs::slots 40 10800 1080 40000 13230] {
        lassign $slot x y
        # keep the sites of c31 and its latch free
        if {$y == 7020 && $x > 24948 - 1404 && $x < 26298 + 810} continue
        if {[llength $core] == 31} break
        set name c[llength $core]
        flop $name SDFHx1 $x $y clk_core 300
        lappend core $name
    }
    flop c31 SDFHx1 24948 7020 clk_core 300
    set transmit {}
    foreach slot [gs::slots 8 46008 1080 56000 6480] {
        set name t[llength $transmit]
        flop $name SDFHx1 {*}$slot clk_tx 300
        lappend transmit $name
    }
    gs::inst scan_lockup_0_1 DLLx1 26298 7020
    gs::pin scan_lockup_0_1 CLK clk_leaf_c31
    gs::pin scan_lockup_0_1 Q scan_net_0_1
    gs::shift_figures scan_lockup_0_1 CLK 300 450 {35 70} D 8 30
    built [concat [shuffle $core] c31 {{scan_lockup_0_1 D Q 0}} [shuffle $transmit]]
}

proc kick::case_pieces {} {
    begin kicks_pieces "pass 2: 24 falling-edge and 24 rising-edge flops of one clock over the same area" clk_core
    gs::srand 37
    set falls {}
    set rises {}
    foreach slot [gs::slots 48 10800 1080 40000 12150] {
        if {[llength $falls] < 24} {
            set name g[llength $falls]
            flop $name SDFLx1 {*}$slot clk_core 300
            lappend falls $name
        } else {
            set name h[llength $rises]
            flop $name SDFHx1 {*}$slot clk_core 300
            lappend rises $name
        }
    }
    built [concat [shuffle $falls] [shuffle $rises]]
}

# scan_out[0] is moved east of the row, so the row walked west to east is
# the only shortest order
proc kick::case_line {} {
    begin kicks_line "pass 2: thirty flops in one row, chained west to east" clk_core
    gs::srand 41
    set names {}
    set x 10800
    for {set i 0} {$i < 30} {incr i} {
        flop l$i SDFHx1 $x 2160 clk_core 300
        lappend names l$i
        incr x [expr {1404 + 54 * [gs::rand 10]}]
    }
    dict set gs::state(port,scan_out\[0\]) x 72000
    built $names
}

# Pairs of flops climb to the north-east and come down again. The two flops
# of every pair but the top one have the same x + y, so either may come
# first at the same cost.
proc kick::case_ties {} {
    begin kicks_ties "pass 2: fourteen flops in pairs that may be taken in either order" clk_core
    foreach {name x y} {
        s0 10800 3240  s1 12420 1620  s2 14040 6480  s3 15660 4860  s4 17280 9720  s5 18900 8100
        s6 20520 12960  s7 22140 11340  s8 25380 11340  s9 23760 9720  s10 28620 8100  s11 27000 6480
        s12 31860 4860  s13 30240 3240
    } {
        flop $name SDFHx1 $x $y clk_core 300
    }
    dict set gs::state(port,scan_out\[0\]) x 36000
    built {s0 s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11 s12 s13}
}

# Fourteen flops built in an order that no swap, reversal or segment move
# of up to six flops shortens
proc kick::case_escape {} {
    begin kicks_escape "pass 2: fourteen flops built in a local optimum of the reorder moves" clk_core
    foreach {name x y} {
        e0 13716 3510  e1 13716 7560  e2 16524 4860  e3 17928 5130  e4 24948 4590  e5 24948 5940
        e6 34776 9720  e7 34776 5670  e8 33372 5670  e9 30564 2970  e10 20736 1620  e11 20736 2700
        e12 19332 11340  e13 10908 11340
    } {
        flop $name SDFHx1 $x $y clk_core 300
    }
    built {e0 e1 e2 e3 e4 e5 e6 e7 e8 e9 e10 e11 e12 e13}
}

# Sixty flops in a random start with twelve drivers spread along it, each
# built with its nearest flop as its load; returns the start and the drivers
proc kick::paired_start {seed} {
    gs::srand $seed
    set names {}
    foreach slot [gs::slots 60 10800 1080 50000 14580] {
        set name p[llength $names]
        flop $name SDFHx1 {*}$slot clk_core 300
        set place($name) $slot
        lappend names $name
    }
    set order [shuffle $names]
    set drivers [lmap i {2 7 12 17 22 27 32 37 42 47 52 57} { lindex $order $i }]

    # nearest free flop of each driver
    set taken $drivers
    foreach driver $drivers {
        lassign $place($driver) x y
        set best ""
        foreach name $names {
            if {$name in $taken} continue
            lassign $place($name) u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $bestDistance} {
                set best $name
                set bestDistance $distance
            }
        }
        lappend taken $best
        set load($driver) $best
    }

    set order [lmap name $order { expr {$name in $drivers || $name ni $taken ? $name : [continue]} }]
    foreach driver $drivers {
        set order [linsert $order [expr {[lsearch -exact $order $driver] + 1}] $load($driver)]
    }
    return [list $order $drivers]
}

# The drivers have a functional slack of 60 ps against the worst of 50 ps,
# so no move or kick may give them a farther load
proc kick::case_protected {} {
    begin kicks_protected "pass 2: sixty core flops in a random order, twelve protected drivers built next to their nearest flop" clk_core
    lassign [paired_start 7] order drivers
    foreach driver $drivers { set gs::state(slack,$driver) 60 }
    built $order
}

# The drivers' drive lines give 200 ps of slew against a max_slew of 100 ps,
# so any hop at least as long as the one as built is past its limit
proc kick::case_limit {} {
    variable slews
    begin kicks_limit "pass 2: sixty core flops in a random order, twelve drivers past their slew limit built next to their nearest flop" clk_core
    lassign [paired_start 7] order drivers
    foreach driver $drivers { set slews($driver) {200 100} }
    built $order
}

# Sixty flops in one row, walked west to east between the ports, in a random
# start. Twelve drivers, three to five flops apart from a random first one,
# are built next to their nearest flop, which lies west of them, so each held
# hop runs against the walk. Left free, every driver would follow its load
# and save twice the hop; held, it keeps the hop whatever a kick tries.
# Returns the start and the drivers.
proc kick::row_start {seed} {
    gs::srand $seed
    set at [expr {2 + [gs::rand 2]}]
    set places {}
    for {set k 0} {$k < 12} {incr k} {
        lappend places $at
        incr at [expr {3 + [gs::rand 3]}]
    }

    set names {}
    set drivers {}
    set x 10800
    for {set i 0} {$i < 60} {incr i} {
        if {$i in $places} {
            incr x 1404
            lappend drivers r$i
            set load(r$i) r[expr {$i - 1}]
        } elseif {$i - 1 in $places} {
            incr x [expr {1404 + 54 * (2 + [gs::rand 8])}]
        } elseif {$i > 0} {
            incr x [expr {1404 + 54 * [gs::rand 10]}]
        }
        flop r$i SDFHx1 $x 2160 clk_core 300
        lappend names r$i
    }
    dict set gs::state(port,scan_out\[0\]) x [expr {$x + 2000}]

    set loads [lmap driver $drivers { set load($driver) }]
    set order [lmap name [shuffle $names] { expr {$name in $loads ? [continue] : $name} }]
    foreach driver $drivers {
        set order [linsert $order [expr {[lsearch -exact $order $driver] + 1}] $load($driver)]
    }
    return [list $order $drivers]
}

proc kick::row_case {kind seed} {
    variable slews
    begin kicks_row_${kind}_$seed "pass 2: sixty core flops in one row in a random order, twelve drivers held by [dict get {protected {functional slack} limit {a slew past the limit}} $kind] and built next to their nearest flop, west of them" clk_core
    lassign [row_start $seed] order drivers
    foreach driver $drivers {
        if {$kind eq "protected"} {
            set gs::state(slack,$driver) 60
        } else {
            set slews($driver) {200 100}
        }
    }
    built $order
}

foreach seed {3 5 8} {
    proc kick::case_row_protected_$seed {} [list kick::row_case protected $seed]
    proc kick::case_row_limit_$seed {} [list kick::row_case limit $seed]
}

proc kick::cases {} {
    lsort [lmap name [info procs ::kick::case_*] { string range [namespace tail $name] 5 end }]
}

proc kick::write_case {name folder} {
    variable slews
    array unset slews
    case_$name
    set path [file join $folder kicks_$name.snap]
    gs::write $path
    set handle [open $path]
    set text [read $handle]
    close $handle

    # drive slew and max_slew of the drivers a case overrides
    foreach driver [array names slews] {
        regsub -line "^(drive $driver QN \\S+ \\S+) \\S+ \\S+\$" $text "\\1 [join $slews($driver) { }]" text
    }
    rp::write $path [string map {gensnap.tcl kicks.tcl} $text]
}

proc kick::snapshot {name} {
    variable folder
    return [file join $folder kicks_$name.snap]
}

proc kick::plan {name} {
    set result [t::run_planner [snapshot $name]]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for $name (status [dict get $result status]: [dict get $result stderr])"
    }
    pc::load [snapshot $name] [dict get $result plan]
    return $result
}

# Cost of an order, from a table of hop costs

# Every hop between ORDER's elements and the ports, by the cost rule of the
# reorder; a hop to or from a port or a latch is its route length alone
proc kick::tabulate {order} {
    global PC
    variable hops
    array unset hops
    lassign [with_ports {}] in out
    foreach from [concat [list $in] $order] {
        foreach to [concat $order [list $out]] {
            if {$from eq $to} continue
            set value [hop_um $from $to]
            if {[info exists PC(class,$from)] && [info exists PC(class,$to)]} {
                set value [expr {$value + [charge $from $to]}]
            }
            set hops($from,$to) $value
        }
    }
}

proc kick::total {order} {
    variable hops
    set path [with_ports $order]
    set total 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set total [expr {$total + $hops($from,$to)}]
    }
    return $total
}

# The largest saving of any swap, reversal or move of a run of one to six
# elements, as it is or turned, to just before or after another element.
# This takes in every move of the reorder, whose candidates are at most the
# whole piece here.
proc kick::best_move {order} {
    set start [total $order]
    set count [llength $order]
    set best [list -1e9 none $order]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            foreach what [list "swap $i $j" "reverse $i..$j"] next [list [swap $order $i $j] [reverse $order $i $j]] {
                set saving [expr {$start - [total $next]}]
                if {$saving > [lindex $best 0]} { set best [list $saving $what $next] }
            }
        }
    }
    for {set length 1} {$length <= 6} {incr length} {
        for {set i 0} {$i + $length <= $count} {incr i} {
            for {set j 0} {$j < $count} {incr j} {
                if {$j >= $i && $j < $i + $length} continue
                foreach where {after before} {
                    foreach turn [expr {$length > 1 ? {0 1} : {0}}] {
                        set next [move $order $i $length $j $where $turn]
                        set saving [expr {$start - [total $next]}]
                        if {$saving > [lindex $best 0]} {
                            set best [list $saving "move $i+$length $where $j[expr {$turn ? { turned} : {}}]" $next]
                        }
                    }
                }
            }
        }
    }
    return $best
}

# Checks, each returning failures that start with its name

# The plan costs no more than the chain as built, and an order that differs
# from it must have saved more than 0.01 um, because neither the moves nor
# the kicks keep anything else
proc kick::check_kept {built planned} {
    set before [total $built]
    set after [total $planned]
    if {$after > $before + 0.01} {
        return [list [format "kept: the plan costs %.3f um, the chain as built %.3f um" $after $before]]
    }
    if {$planned ne $built && $after > $before - 0.01} {
        return [list [format "kept: the plan changed the order at %.3f um against %.3f um as built, saving nothing" $after $before]]
    }
    return {}
}

# An order cheaper than the least cost known for the case means the case is
# wrong; the plan's cost is reported either way
proc kick::check_least {least planned} {
    set cost [total $planned]
    if {$cost < $least - 0.01} {
        return [list [format "escape: the plan costs %.3f um, below the least %.3f um of any order" $cost $least]]
    }
    if {$cost < $least + 0.01} {
        puts [format "escape: the kicks reached the least cost, %.2f um with {%s}" $cost $planned]
    } else {
        puts [format "escape: the kicks stopped at %.2f um with {%s}" $cost $planned]
    }
    return {}
}

# The hop of each of DRIVERS, to the next element or the scan-out port, is
# no longer in the plan than in the chain as built
proc kick::check_hops_held {kind drivers built planned} {
    set failures {}
    set before [with_ports $built]
    set after [with_ports $planned]
    foreach flop $drivers {
        set at [lsearch -exact $planned $flop]
        if {$at < 0} {
            lappend failures "$kind: $flop is not on the planned chain"
            continue
        }
        set old [hop_um $flop [lindex $before [expr {[lsearch -exact $before $flop] + 1}]]]
        set new [hop_um $flop [lindex $after [expr {[lsearch -exact $after $flop] + 1}]]]
        if {$new > $old + 0.0005} {
            lappend failures [format "%s: the hop of %s grows from %.3f um as built to %.3f um" $kind $flop $old $new]
        }
    }
    return $failures
}

proc kick::protected_of {order} {
    global PC
    lmap flop $order { expr {[info exists PC(protected,$flop)] ? $flop : [continue]} }
}

# Drivers whose drive line gives a slew above max_slew, so that by the slew
# rule of the hop limit any load at least that of the hop as built is past it
proc kick::limited_of {order} {
    global S
    lmap flop $order {
        if {![info exists S(drive,$flop,QN)]} continue
        lassign $S(drive,$flop,QN) load maxCap slew maxSlew
        expr {$slew > $maxSlew ? $flop : [continue]}
    }
}

# Case properties, checked on the snapshot before the plan is judged

# Each driver's load as built is the nearest flop to it, strictly, and lies
# west of it, against the walk from scan_in[0] to scan_out[0]. In the row
# walked west to east, putting a driver ahead of its load costs wire.
proc kick::check_against {drivers built} {
    set failures {}
    set walk [lsort -command kick::west_first $built]
    foreach driver $drivers {
        set load [lindex $built [expr {[lsearch -exact $built $driver] + 1}]]
        set held [hop_um $driver $load]
        foreach flop $built {
            if {$flop eq $driver || $flop eq $load} continue
            if {[hop_um $driver $flop] <= $held + 0.0005} {
                lappend failures [format "case: %s is %.3f um from %s, no farther than its load %s" $flop [hop_um $driver $flop] $driver $load]
            }
        }
        if {[lindex [point $load] 0] >= [lindex [point $driver] 0]} {
            lappend failures "case: the load $load of $driver is not west of it"
        }
        set ahead [swap $walk [lsearch -exact $walk $driver] [lsearch -exact $walk $load]]
        set cost [expr {[total $ahead] - [total $walk]}]
        if {$cost < 1.0} {
            lappend failures [format "case: %s ahead of %s adds only %.3f um to the row walked west to east" $driver $load $cost]
        }
    }
    return $failures
}

proc kick::west_first {a b} {
    expr {[lindex [point $a] 0] < [lindex [point $b] 0] ? -1 : 1}
}

# At least LEAST of DRIVERS on the chain, none of them next to another
proc kick::check_spread {drivers built least} {
    set failures {}
    set positions [lsort -integer [lmap flop $drivers { lsearch -exact $built $flop }]]
    if {[llength $positions] < $least} {
        lappend failures "case: [llength $positions] drivers to hold on the chain, fewer than $least"
    }
    foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
        if {$second == $first + 1} { lappend failures "case: drivers to hold next to each other at $first and $second" }
    }
    return $failures
}

proc kick::check_stuck {order} {
    lassign [best_move $order] saving what
    if {$saving > 0.01} {
        return [list [format "case: %s saves %.3f um on {%s}" $what $saving $order]]
    }
    return {}
}

# From the order as built, the runs e4 e5 and e6 to e11 change places
# (102.88 um), e6 to e11 are turned round (95.53 um) and e4 e5 go in front
# of e9 (91.21 um)
proc kick::check_escape_case {built better} {
    set failures {}
    lappend failures {*}[check_stuck $built]
    set kicked [concat [lrange $built 0 3] [lrange $built 6 11] [lrange $built 4 5] [lrange $built 12 end]]
    set turned [reverse $kicked [lsearch -exact $kicked e6] [lsearch -exact $kicked e11]]
    set moved [move $turned [lsearch -exact $turned e4] 2 [lsearch -exact $turned e9] before]
    if {$moved ne $better} { lappend failures "case: the kick and two moves give {$moved}, not {$better}" }
    set costs [lmap order [list $built $kicked $turned $moved] { total $order }]
    lassign $costs start afterKick afterTurn afterMove
    if {$afterKick <= $start || $afterTurn >= $afterKick - 0.01 || $afterMove >= $afterTurn - 0.01 || $start - $afterMove < 1.0} {
        lappend failures [format "case: built %.3f um, kicked %.3f um, turned %.3f um, moved %.3f um" {*}$costs]
    }
    return $failures
}

# No move saves cost, and six pairs change places at the same cost
proc kick::check_ties_case {built} {
    set failures [check_stuck $built]
    set start [total $built]
    set pairs 0
    for {set i 0} {$i + 1 < [llength $built]} {incr i} {
        if {abs([total [swap $built $i [expr {$i + 1}]]] - $start) < 1e-6} { incr pairs }
    }
    if {$pairs != 6} { lappend failures "case: $pairs neighbouring pairs change places at the same cost, not 6" }
    return $failures
}

# Some swap of a fall flop with a rise flop would save wire, so a kick that
# cut across the boundary of the pieces would be kept
proc kick::check_pieces_case {built} {
    global PC
    set start [total $built]
    set best 0.0
    for {set i 0} {$i < [llength $built]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $built]} {incr j} {
            if {$PC(class,[lindex $built $i]) eq $PC(class,[lindex $built $j])} continue
            set best [expr {max($best, $start - [total [swap $built $i $j]])}]
        }
    }
    if {$best < 1.0} { return [list [format "case: no swap across the pieces saves 1 um (best %.3f um)" $best]] }
    puts [format "case: the best swap across the pieces would save %.2f um" $best]
    return {}
}

# If the launcher were free to move, with the latch beside whichever flop
# ends the core piece, its cheapest other place would save wire. The rule
# that keeps it against the latch then has work to do.
proc kick::check_launcher_held {planned launcher latch} {
    set at [lsearch -exact $planned $latch]
    set core [lrange $planned 0 [expr {$at - 1}]]
    set rest [lrange $planned [expr {$at + 1}] end]
    set free [lsearch -all -inline -not -exact $core $launcher]
    set start [total [concat $core $rest]]
    set best 0.0
    for {set place 0} {$place < [llength $free]} {incr place} {
        set best [expr {max($best, $start - [total [concat [linsert $free $place $launcher] $rest]])}]
    }
    if {$best < 1.0} {
        return [list [format "case: %s would save only %.3f um elsewhere in the planned piece" $launcher $best]]
    }
    puts [format "case: %s would save %.2f um at its cheapest other place" $launcher $best]
    return {}
}

proc kick::flops_of {elements} {
    global PC
    lmap element $elements { expr {[info exists PC(class,$element)] ? $element : [continue]} }
}

# Tests

# The planner runs twice on one snapshot
proc test::kicks_determinism {} {
    set first [kick::plan determinism]
    set second [t::run_planner [kick::snapshot determinism]]
    if {[dict get $second status] != 0 || ![dict get $second written]} {
        t::fail "the second run gave no plan (status [dict get $second status])"
        return
    }
    t::require [compare_files [dict get $first plan] [dict get $second plan]]

    set built [kick::built_order]
    set planned [kick::planned]
    kick::tabulate $built
    t::require [pc::check_all]
    t::require [kick::check_pieces $built $planned]
    t::require [kick::check_kept $built $planned]
    t::require [kick::check_wire [kick::wire $planned] [kick::stat wire_um]]
    if {$planned eq $built} { t::fail "case: the plan keeps the random order as built, so there was no ordering work" }
    puts [format "determinism: built %.2f um, planned %.2f um" [kick::total $built] [kick::total $planned]]
}

# The same snapshot with its instance and net lines in reverse order
proc test::kicks_line_order {} {
    set plain [kick::snapshot determinism]
    set handle [open $plain]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set design [lmap line $lines { expr {[string match "inst *" $line] || [string match "net *" $line] ? $line : [continue]} }]
    set others [lmap line $lines { expr {[string match "inst *" $line] || [string match "net *" $line] ? [continue] : $line} }]
    set path [rp::write [file join $t::work reversed.snap] [join [concat $others [lreverse $design]] \n]\n]
    set first [t::run_planner $plain]
    set second [t::run_planner $path]
    if {[dict get $first status] != 0 || [dict get $second status] != 0} {
        t::fail "the planner failed ([dict get $first stderr] [dict get $second stderr])"
        return
    }
    t::require [compare_files [dict get $first plan] [dict get $second plan]]
}

proc test::kicks_lockup {} {
    kick::plan lockup
    set built [kick::built_order]
    set planned [kick::planned]
    kick::tabulate $built
    t::require [pc::check_all]
    t::require [kick::check_launcher scan_lockup_0_1 c31 $planned]
    t::require [kick::check_pieces [kick::flops_of $built] [kick::flops_of $planned]]
    t::require [kick::check_kept $built $planned]
    t::require [kick::check_wire [kick::wire $planned] [kick::stat wire_um]]
    t::require [kick::check_hold]
    if {[lsearch -exact $planned scan_lockup_0_1] >= 0} {
        t::require [kick::check_launcher_held $planned c31 scan_lockup_0_1]
    }
}

proc test::kicks_pieces {} {
    pc::load_snapshot [kick::snapshot pieces]
    set built [kick::built_order]
    kick::tabulate $built
    t::require [kick::check_pieces_case $built]

    kick::plan pieces
    set planned [kick::planned]
    t::require [pc::check_all]
    t::require [kick::check_pieces $built $planned]
    t::require [kick::check_kept $built $planned]
    t::require [kick::check_wire [kick::wire $planned] [kick::stat wire_um]]
    if {$planned eq $built} { t::fail "case: the plan keeps the random order as built, so there was no ordering work" }
}

# Every hop of the row adds up to the 62 um between the ports plus twice
# the 2.295 um height of the row's centres, 66.59 um
proc test::kicks_line {} {
    kick::plan line
    set built [kick::built_order]
    kick::tabulate $built
    if {abs([kick::wire $built] - 66.59) > 0.0005} {
        t::fail [format "case: the row as built takes %.3f um, not 66.59 um" [kick::wire $built]]
    }
    t::require [pc::check_all]
    t::require [kick::check_order $built [kick::planned]]
    t::require [kick::check_wire 66.59 [kick::stat wire_um]]
    t::require [kick::check_hold]
}

# The order as built is one of 64 shortest orders (71.63 um), so a kick or a
# move that changes it can only tie
proc test::kicks_ties {} {
    pc::load_snapshot [kick::snapshot ties]
    set built [kick::built_order]
    kick::tabulate $built
    t::require [kick::check_ties_case $built]

    kick::plan ties
    t::require [pc::check_all]
    t::require [kick::check_order $built [kick::planned]]
    t::require [kick::check_wire 71.63 [kick::stat wire_um]]
    t::require [kick::check_hold]
}

# Built at 95.53 um, a local optimum of the moves. No order costs less than
# the better one, 91.21 um, and the kicks need not find it.
proc test::kicks_escape {} {
    set better {e0 e1 e2 e3 e11 e10 e4 e5 e9 e8 e7 e6 e12 e13}
    pc::load_snapshot [kick::snapshot escape]
    set built [kick::built_order]
    kick::tabulate $built
    t::require [kick::check_escape_case $built $better]

    kick::plan escape
    set planned [kick::planned]
    t::require [pc::check_all]
    t::require [kick::check_pieces $built $planned]
    t::require [kick::check_kept $built $planned]
    t::require [kick::check_wire [kick::wire $planned] [kick::stat wire_um]]
    t::require [kick::check_least 91.212 $planned]
}

# The moves and the kicks may shorten the hops of the protected drivers but
# never lengthen them, so none ends longer than as built
proc test::kicks_protected {} {
    pc::load_snapshot [kick::snapshot protected]
    set built [kick::built_order]
    set drivers [kick::protected_of $built]
    kick::tabulate $built
    t::require [kick::check_spread $drivers $built 12]
    if {[llength [kick::limited_of $built]]} { t::fail "case: drivers past their hop limit: [kick::limited_of $built]" }

    kick::plan protected
    set planned [kick::planned]
    t::require [pc::check_all]
    t::require [kick::check_pieces $built $planned]
    t::require [kick::check_kept $built $planned]
    t::require [kick::check_hops_held protected $drivers $built $planned]
    t::require [kick::check_wire [kick::wire $planned] [kick::stat wire_um]]
    if {$planned eq $built} { t::fail "case: the plan keeps the random order as built, so there was no ordering work" }
    puts [format "protected: built %.2f um, planned %.2f um" [kick::total $built] [kick::total $planned]]
}

# The same start with the twelve drivers past their hop limit instead
proc test::kicks_limit {} {
    pc::load_snapshot [kick::snapshot limit]
    set built [kick::built_order]
    set drivers [kick::limited_of $built]
    kick::tabulate $built
    t::require [kick::check_spread $drivers $built 12]
    if {[llength [kick::protected_of $built]]} { t::fail "case: protected drivers: [kick::protected_of $built]" }

    kick::plan limit
    set planned [kick::planned]
    t::require [pc::check_all]
    t::require [kick::check_pieces $built $planned]
    t::require [kick::check_kept $built $planned]
    t::require [kick::check_hops_held limit $drivers $built $planned]
    t::require [kick::check_wire [kick::wire $planned] [kick::stat wire_um]]
    if {$planned eq $built} { t::fail "case: the plan keeps the random order as built, so there was no ordering work" }
    puts [format "limit: built %.2f um, planned %.2f um" [kick::total $built] [kick::total $planned]]
}

# One row, so the walk runs west to east and every held hop runs against it.
# The moves and kicks may not turn a driver and its load round, which would
# save wire on each of the twelve, so a kick kept without the check shows on
# several drivers of every seed.
proc kick::row_test {kind seed} {
    set name row_${kind}_$seed
    pc::load_snapshot [kick::snapshot $name]
    set built [kick::built_order]
    set drivers [expr {$kind eq "protected" ? [kick::protected_of $built] : [kick::limited_of $built]}]
    set other [expr {$kind eq "protected" ? [kick::limited_of $built] : [kick::protected_of $built]}]
    kick::tabulate $built
    t::require [kick::check_spread $drivers $built 12]
    t::require [kick::check_against $drivers $built]
    if {[llength $other]} { t::fail "case: drivers held the other way: $other" }

    kick::plan $name
    set planned [kick::planned]
    t::require [pc::check_all]
    t::require [kick::check_pieces $built $planned]
    t::require [kick::check_kept $built $planned]
    t::require [kick::check_hops_held $kind $drivers $built $planned]
    t::require [kick::check_wire [kick::wire $planned] [kick::stat wire_um]]
    if {$planned eq $built} { t::fail "case: the plan keeps the random order as built, so there was no ordering work" }
    puts [format "%s: built %.2f um, planned %.2f um" $name [kick::total $built] [kick::total $planned]]
}

foreach seed {3 5 8} {
    proc test::kicks_row_protected_$seed {} [list kick::row_test protected $seed]
    proc test::kicks_row_limit_$seed {} [list kick::row_test limit $seed]
}

# The committed cases are what the builders above write now
proc test::kicks_cases_current {} {
    reorder::check_cases_current kick
}

# Wrong orders and figures fed to the same checks
proc test::checker_kicks_checks {} {
    global P
    pc::load_snapshot [kick::snapshot ties]
    set built [kick::built_order]
    kick::tabulate $built
    t::require [kick::check_kept $built $built]
    t::expect_caught kept "s0 and s1 changed round at the same cost" [kick::check_kept $built [kick::swap $built 0 1]]
    t::expect_caught kept "s6 and s7 changed round at a higher cost" [kick::check_kept $built [kick::swap $built 6 7]]
    t::expect_caught order "s0 and s1 changed round" [kick::check_order $built [kick::swap $built 0 1]]
    t::expect_caught wire "wire_um 0.1 um long" [kick::check_wire 71.63 71.8]
    t::expect_caught case "an order that a swap improves" [kick::check_ties_case [kick::swap $built 6 7]]

    pc::load_snapshot [kick::snapshot escape]
    set built [kick::built_order]
    set better {e0 e1 e2 e3 e11 e10 e4 e5 e9 e8 e7 e6 e12 e13}
    kick::tabulate $built
    t::require [kick::check_kept $built $better]
    t::expect_caught case "a start that one reversal improves" [kick::check_stuck [kick::reverse $better 4 11]]
    t::expect_caught case "a wrong better order" [kick::check_escape_case $built [kick::swap $better 6 7]]
    t::expect_caught escape "a least cost above that of the better order" [kick::check_least 92.0 $better]

    pc::load_snapshot [kick::snapshot lockup]
    set built [kick::built_order]
    kick::tabulate $built
    set latch [lsearch -exact $built scan_lockup_0_1]
    set away [linsert [lreplace $built [expr {$latch - 1}] [expr {$latch - 1}]] 0 c31]
    t::expect_caught latch "c31 cut away to the chain start" [kick::check_launcher scan_lockup_0_1 c31 $away]
    t::expect_caught case "a launcher already at its cheapest place" [kick::check_launcher_held [concat c31 [lrange $built $latch end]] c31 scan_lockup_0_1] \
        "*would save only*"

    pc::load_snapshot [kick::snapshot pieces]
    set built [kick::built_order]
    kick::tabulate $built
    set across [kick::swap $built [lsearch -exact $built g0] [lsearch -exact $built h0]]
    t::expect_caught pieces "g0 and h0 exchanged across the pieces" [kick::check_pieces $built $across]
    t::expect_caught case "pieces whose only temptation is below 1 um" [kick::check_pieces_case [lrange $built 0 1]]
}

# Held hops grown, a driver dropped, and drivers too few or side by side
proc test::checker_kicks_held {} {
    foreach {kind helper} {protected protected_of limit limited_of} {
        pc::load_snapshot [kick::snapshot $kind]
        set built [kick::built_order]
        set drivers [kick::$helper $built]
        set driver [lindex $drivers 0]
        set at [lsearch -exact $built $driver]
        t::require [kick::check_hops_held $kind $drivers $built $built]
        t::expect_caught $kind "the load of $driver changed for the chain's last flop" \
            [kick::check_hops_held $kind $drivers $built [kick::swap $built [expr {$at + 1}] end]]
        t::expect_caught $kind "$driver left off the plan" \
            [kick::check_hops_held $kind $drivers $built [lreplace $built $at $at]] "*not on the planned chain*"
        t::expect_caught case "a spread asked for one driver more" [kick::check_spread $drivers $built 13]
        t::expect_caught case "$driver moved next to another driver" \
            [kick::check_spread $drivers [kick::move $built $at 1 [lsearch -exact $built [lindex $drivers 1]] before] 12] "*next to each other*"
    }
}

# Row cases whose loads are not the drivers' nearest flops or lie east of
# them, and a pair that changes places at no cost
proc test::checker_kicks_row {} {
    pc::load_snapshot [kick::snapshot row_protected_3]
    set built [kick::built_order]
    set drivers [kick::protected_of $built]
    kick::tabulate $built
    t::require [kick::check_against $drivers $built]
    set driver [lindex $drivers 0]
    set at [lsearch -exact $built $driver]
    set east r[expr {[string range $driver 1 end] + 1}]
    set far [kick::swap $built [expr {$at + 1}] [lsearch -exact $built $east]]
    t::expect_caught case "$east, east of $driver, taken as its load" [kick::check_against $drivers $far] "*load $east of $driver is not west*"
    t::expect_caught case "$east, east of $driver, taken as its load" [kick::check_against $drivers $far] "*no farther than its load $east*"

    pc::load_snapshot [kick::snapshot ties]
    set built [kick::built_order]
    kick::tabulate $built
    t::expect_caught case "s0 and s1, which change places at the same cost" [kick::check_against s0 $built] "*s0 ahead of s1 adds only*"
}

# A case that differs from what its builder writes
proc test::checker_kicks_cases {} {
    reorder::check_edited_case kick escape {e7 SDFHx1_ASAP7_75t_R 34776 5670} \
        {e7 SDFHx1_ASAP7_75t_R 34830 5670} test::kicks_cases_current *kicks_escape.snap*
}

if {[lindex $argv 0] eq "-write"} {
    source [file join $kick::here gensnap.tcl]
    source [file join $kick::here refplan.tcl]
    file mkdir [lindex $argv 1]
    foreach name [kick::cases] { kick::write_case $name [lindex $argv 1] }
    exit 0
}

source [file join $kick::here run.tcl]
