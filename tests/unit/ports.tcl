# Planner tests of the port hops in pass 2 (tclsh ports.tcl, arguments as run.tcl)

namespace eval test {}
namespace eval ports {
    variable folder [file normalize [file join [file dirname [info script]] .. cases planner ports]]
}

# Cases
proc ports::snapshot {name} {
    variable folder
    return [file join $folder $name.snap]
}

# The figures of the measured and measured_port lines: {INST PIN} or {@ PORT}
# to {hold setup}
proc ports::measured {path} {
    set result {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set f [pc::fields $line]
        switch -- [lindex $f 0] {
            measured { dict set result [lrange $f 1 2] [lrange $f 3 4] }
            measured_port { dict set result [list @ [lindex $f 1]] [lrange $f 2 3] }
        }
    }
    close $handle
    return $result
}

proc ports::load {name planPath} {
    global FIG
    set FIG [measured [snapshot $name]]
    pc::load [pc::without_measured [snapshot $name]] $planPath
}

proc ports::load_text {name text tag} {
    load $name [rp::write [file join $t::work $name.$tag.txt] $text]
}

proc ports::plan {name} {
    set result [t::run_planner [snapshot $name]]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for $name (status [dict get $result status]: [dict get $result stderr])"
    }
    load $name [dict get $result plan]
}

# Delay cells (alnasl-scan planner, Delay cells)
# The delay_cells masters as {name master fast slow area}
proc ports::delay_cells {} {
    global S
    set result {}
    foreach name [pc::option S delay_cells] {
        foreach key [lsort [array names S ldelay,*]] {
            set master [string range $key 7 end]
            if {[pc::base $master] ne $name} continue
            lassign $S($key) slow fast
            lappend result [list $name $master $fast $slow [dict get $S(lib,$master) area]]
            break
        }
    }
    return $result
}

# The set of at most eight cells of least area whose fast delays reach the
# deficit, fewer cells and then less delay breaking ties; eight of the
# longest cell when no set reaches it
proc ports::least_area {deficit} {
    set cells [delay_cells]
    set best ""
    set bestKey ""
    foreach set [multisets [llength $cells] 8] {
        set area 0.0
        set delay 0.0
        foreach index $set {
            set area [expr {$area + [lindex $cells $index 4]}]
            set delay [expr {$delay + [lindex $cells $index 2]}]
        }
        if {$delay < $deficit - 1e-9} continue
        set key [list [expr {round($area * 1e6)}] [llength $set] $delay]
        if {$bestKey eq "" || [key_less $key $bestKey]} {
            set best $set
            set bestKey $key
        }
    }
    if {$best eq ""} {
        set longest [lindex [lsort -real -index 2 $cells] end 0]
        return [lrepeat 8 $longest]
    }
    return [lsort [lmap index $best { lindex $cells $index 0 }]]
}

proc ports::key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} { return 1 }
        if {$x > $y} { return 0 }
    }
    return 0
}

# Every non-empty multiset of up to SIZE indices below COUNT, as sorted lists
proc ports::multisets {count size} {
    set result {}
    set frontier {{}}
    for {set length 1} {$length <= $size} {incr length} {
        set next {}
        foreach set $frontier {
            set from [expr {[llength $set] ? [lindex $set end] : 0}]
            for {set index $from} {$index < $count} {incr index} {
                lappend next [concat $set $index]
            }
        }
        lappend result {*}$next
        set frontier $next
    }
    return $result
}

proc ports::cell_figure {name column} {
    foreach cell [delay_cells] {
        if {[lindex $cell 0] eq $name} { return [lindex $cell $column] }
    }
    error "no delay cell $name"
}

proc ports::fast_sum {names} {
    set total 0.0
    foreach name $names { set total [expr {$total + [cell_figure $name 2]}] }
    return $total
}

proc ports::slow_sum {names} {
    set total 0.0
    foreach name $names { set total [expr {$total + [cell_figure $name 3]}] }
    return $total
}

# Cells dropped from the longest while the setup slack less their slow
# delay would fall below zero
proc ports::setup_drop {names setup} {
    set names [lsort -command by_slow_delay $names]
    while {[llength $names] && $setup - [slow_sum $names] < 0} {
        set names [lrange $names 1 end]
    }
    return [lsort $names]
}

proc ports::by_slow_delay {a b} {
    set difference [expr {[cell_figure $b 3] - [cell_figure $a 3]}]
    expr {$difference > 0 ? 1 : ($difference < 0 ? -1 : 0)}
}

# What a measured round must do on a hop: {cells slack}, where cells are the
# base names of the delay cells the hop ends with and slack the hop line's
# figure, "-" without a measured hold slack
proc ports::expected_hop {figures present} {
    global S
    lassign $figures hold setup
    if {$hold eq "" || $hold eq "-"} { return [list $present -] }
    set target [pc::option S hold_target_ps]
    set bare [expr {$hold - [fast_sum $present]}]
    if {$setup ne "" && $setup ne "-"} {
        set bareSetup [expr {$setup + [slow_sum $present]}]
    } else {
        set bareSetup ""
    }
    if {[llength $present] && $bare < $target && $hold >= $target} {
        return [list [lsort $present] $hold]
    }
    set cells {}
    if {$target - $bare > 0} {
        set cells [least_area [expr {$target - $bare}]]
        if {$bareSetup ne ""} { set cells [setup_drop $cells $bareSetup] }
    }
    return [list $cells [expr {$bare + [fast_sum $cells]}]]
}

# The plan's hop line of chain ID from DRIVER to LOAD, or ""
proc ports::hop_line {id driver load} {
    global P
    foreach hop $P(hops) {
        if {[lindex $hop 0] eq $id && [lindex $hop 1] eq $driver && [lindex $hop 3] eq $load} { return $hop }
    }
    return ""
}

# Delay cells on a hop after the plan, or in the snapshot with SNAPSHOT 1
proc ports::hold_cells_on {load loadPin {snapshot 0}} {
    global N N0 D D0
    if {$snapshot} {
        # the checks trace the plan's netlist; trace the snapshot's instead
        array set saveN [array get N]
        array set saveD [array get D]
        array unset N
        array unset D
        array set N [array get N0]
        array set D [array get D0]
    }
    set cells [pc::hop_cells $load $loadPin]
    if {$snapshot} {
        array unset N
        array unset D
        array set N [array get saveN]
        array set D [array get saveD]
    }
    lmap cell $cells { expr {[pc::scan_cell_role $cell] eq "hold" ? $cell : [continue]} }
}

proc ports::names_of {cells} {
    global N N0
    lsort [lmap cell $cells {
        pc::base [expr {[info exists N(master,$cell)] ? $N(master,$cell) : $N0(master,$cell)}]
    }]
}

# Checks, each returning failures that start with its name

# A round with measured lines keeps the chains as built
proc ports::check_kept {} {
    global S P
    set failures {}
    foreach id $S(chains) {
        set built [lmap elem $S(elems,$id) { lindex $elem 0 }]
        set planned [expr {[info exists P(elems,$id)] ? [lmap elem $P(elems,$id) { dict get $elem inst }] : {}}]
        if {$built ne $planned} {
            lappend failures "kept: chain $id is planned as {$planned}, built as {$built}"
        }
    }
    return $failures
}

# Every hop of a measured round: the cells and the hop line's slack that its
# measured figures give, port hops included
proc ports::check_measured_hops {{tolerance 0.5}} {
    global P FIG
    set failures {}
    foreach id $P(chains) {
        foreach hop [pc::chain_hops $id] {
            lassign $hop driver driverPin load loadPin
            set key [expr {$load eq "@" ? [list @ $loadPin] : [list $load $loadPin]}]
            set figures [expr {[dict exists $FIG $key] ? [dict get $FIG $key] : {}}]
            set name "$driver $driverPin to $load $loadPin"
            if {![llength $figures] && $driver ne "@" && $load ne "@"} continue
            set present [names_of [hold_cells_on $load $loadPin 1]]
            lassign [expected_hop $figures $present] cells slack
            set got [names_of [hold_cells_on $load $loadPin]]
            if {$got ne $cells} {
                lappend failures "measured: chain $id $name ends with delay cells {$got}, its measured figures {$figures} give {$cells}"
            }
            set line [hop_line $id $driver $load]
            if {$line eq ""} {
                lappend failures "measured: chain $id $name has no hop line"
                continue
            }
            set reported [lindex $line 6]
            if {$slack eq "-"} {
                if {$reported ne "-"} { lappend failures "measured: chain $id $name has slack $reported without a measured figure" }
            } elseif {![string is double -strict $reported] || abs($reported - $slack) > $tolerance} {
                lappend failures [format "measured: chain %s %s has slack %s on its hop line, the measured figures give %.1f ps" \
                    $id $name $reported $slack]
            }
        }
    }
    return $failures
}

# New delay cells of a port hop sit in the row of the element at the port,
# side by side to its left (scan-in) or right (scan-out), overlapping nothing
proc ports::check_port_places {} {
    global S P N
    set failures {}
    foreach id $P(chains) {
        set hops [pc::chain_hops $id]
        foreach {hop side} [list [lindex $hops 0] left [lindex $hops end] right] {
            lassign $hop driver driverPin load loadPin
            if {$side eq "left"} {
                set element $load
                set port $driverPin
                set cells [hold_cells_on $load $loadPin]
                set nearest [lindex $cells end]
            } else {
                set element $driver
                set port $loadPin
                set cells [hold_cells_on @ $loadPin]
                set nearest [lindex $cells 0]
            }
            set cells [lmap cell $cells { expr {[info exists P(cell,$cell)] ? $cell : [continue]} }]
            if {![llength $cells]} continue
            lassign $N(loc,$element) elementX elementY
            set elementWidth [dict get $S(lib,$N(master,$element)) width]
            foreach cell $cells {
                lassign $N(loc,$cell) x y
                set width [dict get $S(lib,$N(master,$cell)) width]
                if {$y != $elementY} {
                    lappend failures "places: $cell is at y $y, not in the row of $element (y $elementY)"
                }
                if {$side eq "left" && $x + $width > $elementX} {
                    lappend failures "places: $cell ends at x [expr {$x + $width}], not to the left of $element (x $elementX)"
                }
                if {$side eq "right" && $x < $elementX + $elementWidth} {
                    lappend failures "places: $cell starts at x $x, not to the right of $element (ends at x [expr {$elementX + $elementWidth}])"
                }
                set distance [pc::distance_um S [pc::centre S N $cell] [pc::centre S N $element]]
                if {$distance > 5.0} {
                    lappend failures [format "places: %s is %.1f um from %s, not beside it" $cell $distance $element]
                }
            }
            # the cell that meets the element is nearer to it than to the port
            if {$nearest ne "" && [info exists P(cell,$nearest)]} {
                set toElement [pc::distance_um S [pc::centre S N $nearest] [pc::centre S N $element]]
                set toPort [pc::distance_um S [pc::centre S N $nearest] [pc::port_xy S $port]]
                if {$toElement > $toPort} {
                    lappend failures [format "places: %s, which meets %s, is %.1f um from it and %.1f um from %s" \
                        $nearest $element $toElement $toPort $port]
                }
            }
        }
    }
    lappend failures {*}[overlaps]
    return $failures
}

# New cells overlap no instance of the design after the plan
proc ports::overlaps {} {
    global S P N
    set failures {}
    set boxes {}
    foreach key [array names N master,*] {
        set inst [string range $key 7 end]
        set master $N(master,$inst)
        if {![info exists S(lib,$master)] || [dict get $S(lib,$master) class] ne "core"} continue
        lassign $N(loc,$inst) x y
        lappend boxes [list $inst $x $y [expr {$x + [dict get $S(lib,$master) width]}] \
            [expr {$y + [dict get $S(lib,$master) height]}]]
    }
    foreach cell $P(cells) {
        if {![info exists N(loc,$cell)]} continue
        set mine [lsearch -inline -index 0 -exact $boxes $cell]
        lassign $mine - x0 y0 x1 y1
        foreach box $boxes {
            lassign $box other ox0 oy0 ox1 oy1
            if {$other eq $cell} continue
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend failures "places: $cell overlaps $other"
            }
        }
    }
    return $failures
}

# First round: no delay cells and no slack on a port hop
proc ports::check_first_round {} {
    global P
    set failures {}
    foreach id $P(chains) {
        set hops [pc::chain_hops $id]
        foreach hop [list [lindex $hops 0] [lindex $hops end]] {
            lassign $hop driver driverPin load loadPin
            set cells [hold_cells_on $load $loadPin]
            if {[llength $cells]} {
                lappend failures "first: chain $id $driver $driverPin to $load $loadPin has delay cells {[join $cells { }]} without a measured figure"
            }
            set line [hop_line $id $driver $load]
            if {$line eq "" || [lindex $line 6] ne "-"} {
                lappend failures "first: chain $id $driver $driverPin to $load $loadPin has hop line {$line}, its slack should be -"
            }
        }
    }
    return $failures
}

proc ports::check_round {} {
    concat [pc::check_unmeasured] [check_kept] [check_measured_hops] [check_port_places]
}

# Reference plans for the checker tests
# A plan of the one chain h0 h1 h2 with the given delay cells ({master x y})
# before h0 and after h2, and the given hop slacks
proc ports::reference {name inCells outCells slacks {order {h0 h1 h2}}} {
    global S N0
    pc::load_snapshot [pc::without_measured [snapshot $name]]
    set lines [list "alnasl-plan 1" "design $S(design)" "pass 2" "chain 0 scan_in\[0\] scan_out\[0\]"]
    foreach flop $order { lappend lines "elem 0 $flop SI QN 1 clk_core/rise" }
    set cellLines {}
    set netLines {}
    set connects {}
    set count 0
    set net scan_in\[0\]
    foreach cell $inCells {
        lassign $cell master x y
        incr count
        lappend cellLines "cell scan_hold_0_$count ${master}_ASAP7_75t_R $x $y hold"
        lappend netLines "net scan_net_hold_0_$count"
        lappend connects "connect scan_hold_0_$count A $net" "connect scan_hold_0_$count Y scan_net_hold_0_$count"
        set net scan_net_hold_0_$count
    }
    if {[llength $inCells]} { lappend connects "connect [lindex $order 0] SI $net" }
    set net $N0(pin,[lindex $order end],QN)
    foreach cell $outCells {
        lassign $cell master x y
        incr count
        lappend cellLines "cell scan_hold_0_$count ${master}_ASAP7_75t_R $x $y hold"
        lappend netLines "net scan_net_hold_0_$count"
        lappend connects "connect scan_hold_0_$count A $net" "connect scan_hold_0_$count Y scan_net_hold_0_$count"
        set net scan_net_hold_0_$count
    }
    if {[llength $outCells]} { lappend connects "connect @ scan_out\[0\] $net" }
    lappend lines {*}$cellLines {*}$netLines {*}$connects
    set ends [concat [list [list @ scan_in\[0\]]] [lmap flop $order { list $flop SI }]]
    set wire 0.0
    set longest 0.0
    set worst ""
    set previous [list @ scan_in\[0\]]
    foreach element [concat [lrange $ends 1 end] [list [list @ scan_out\[0\]]]] slack $slacks {
        lassign $previous driver
        lassign $element load loadPin
        set from [expr {$driver eq "@" ? [pc::port_xy S scan_in\[0\]] : [pc::centre S N0 $driver]}]
        set to [expr {$load eq "@" ? [pc::port_xy S $loadPin] : [pc::centre S N0 $load]}]
        set length [pc::distance_um S $from $to]
        set wire [expr {$wire + $length}]
        set longest [expr {max($longest, $length)}]
        if {$slack ne "-" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        set driverPin [expr {$driver eq "@" ? "scan_in\[0\]" : "QN"}]
        lappend lines [format "hop 0 %s %s %s %s %.2f %s" $driver $driverPin $load $loadPin $length $slack]
        set previous $element
    }
    lappend lines "stat scan_flops 3" "stat chains 1" "stat longest_chain 3" "stat shortest_chain 3" \
        "stat lockup_latches 0" "stat buffers 0" "stat hold_cells $count" [format "stat wire_um %.2f" $wire] \
        [format "stat longest_hop_um %.2f" $longest] "stat worst_hold_slack_ps [expr {$worst eq {} ? {-} : $worst}]"
    return [join $lines \n]\n
}

# Measured rounds

# The hop from scan_in[0] measures -25 ps against a 20 ps target: one
# HB1xp67 and one HB3xp67 (45.3 ps, 0.146 um2), not HB4xp67 and BUFx2
proc test::port_in {} {
    ports::plan port_in
    t::require [ports::check_round]
}

proc test::checker_port_in {} {
    # h0 sits at x 20034 in the row at y 2160
    set good [ports::reference port_in {{HB3xp67 19494 2160} {HB1xp67 19818 2160}} {} {20.3 60.0 60.0 80.0}]
    ports::load_text port_in $good good
    t::require [ports::check_round]
    ports::load_text port_in [ports::reference port_in {} {} {- 60.0 60.0 80.0}] bare
    t::expect_caught measured "a port hop 45 ps short left bare" [ports::check_measured_hops] "*scan_in*h0*{}*"
    t::expect_caught measured "a port hop 45 ps short left bare" [ports::check_measured_hops] "*slack - *"
    ports::load_text port_in [ports::reference port_in {{HB4xp67 19386 2160} {BUFx2 19764 2160}} {} {32.9 60.0 60.0 80.0}] greedy
    t::expect_caught measured "longest-first cells instead of the least area" [ports::check_measured_hops]
    ports::load_text port_in [ports::reference port_in {{HB1xp67 20000 2160} {HB3xp67 20304 2160}} {} {20.3 60.0 60.0 80.0}] overlap
    t::expect_caught places "cells on top of h0" [ports::check_port_places] "*overlaps h0*"
    ports::load_text port_in [ports::reference port_in {{HB1xp67 25380 2160} {HB3xp67 25596 2160}} {} {20.3 60.0 60.0 80.0}] right
    t::expect_caught places "scan-in cells to the right of the chain" [ports::check_port_places] "*not to the left*"
    ports::load_text port_in [ports::reference port_in {{HB1xp67 19818 2430} {HB3xp67 19494 2430}} {} {20.3 60.0 60.0 80.0}] row
    t::expect_caught places "scan-in cells in the next row" [ports::check_port_places] "*not in the row*"
    ports::load_text port_in [ports::reference port_in {{HB1xp67 19818 2160} {HB3xp67 19494 2160}} {} {20.3 60.0 60.0 80.0} {h1 h0 h2}] order
    t::expect_caught kept "a measured round that reorders the chain" [ports::check_kept]
    ports::load_text port_in [ports::reference port_in {{HB3xp67 19494 2160} {HB1xp67 19818 2160}} {} {20.3 60.0 60.0 -}] noslack
    t::expect_caught measured "a measured scan-out hop without its slack" [ports::check_measured_hops] "*scan_out*"
}

# The hop into scan_out[0] measures -8 ps: one HB3xp67 to the right of h2
proc test::port_out {} {
    ports::plan port_out
    t::require [ports::check_round]
}

proc test::checker_port_out {} {
    # h2 sits at x 24030 and ends at x 25380
    ports::load_text port_out [ports::reference port_out {} {{HB3xp67 25380 2160}} {70.0 60.0 60.0 22.3}] good
    t::require [ports::check_round]
    ports::load_text port_out [ports::reference port_out {} {} {70.0 60.0 60.0 -8.0}] bare
    t::expect_caught measured "a scan-out hop 28 ps short left bare" [ports::check_measured_hops] "*scan_out*"
    ports::load_text port_out [ports::reference port_out {} {{HB3xp67 23706 2160}} {70.0 60.0 60.0 22.3}] left
    t::expect_caught places "a scan-out cell to the left of h2" [ports::check_port_places] "*not to the right*"
    ports::load_text port_out [ports::reference port_out {} {{HB3xp67 40000 2160}} {70.0 60.0 60.0 22.3}] far
    t::expect_caught places "a scan-out cell far from h2" [ports::check_port_places] "*not beside*"
    ports::load_text port_out [ports::reference port_out {} {{HB3xp67 25380 2160}} {70.0 60.0 60.0 30.3}] slack
    t::expect_caught measured "a hop line that leaves out the measured slack" [ports::check_measured_hops] "*22.3*"
}

# 103 ps short: HB3xp67 and two HB4xp67 (219 ps slow), but 150 ps of setup
# slack keeps only HB3xp67 and one HB4xp67 (140 ps slow)
proc test::port_setup {} {
    ports::plan port_setup
    t::require [ports::check_round]
}

proc test::checker_port_setup {} {
    pc::load_snapshot [pc::without_measured [ports::snapshot port_setup]]
    set check [ports::expected_hop {-83.0 150.0} {}]
    if {[lindex $check 0] ne {HB3xp67 HB4xp67} || abs([lindex $check 1] - -13.5) > 0.01} {
        t::fail "the rule gives $check for port_setup, expected {HB3xp67 HB4xp67} -13.5"
    }
    ports::load_text port_setup [ports::reference port_setup {{HB4xp67 19332 2160} {HB3xp67 19710 2160}} {} {-13.5 60.0 60.0 80.0}] good
    t::require [ports::check_round]
    ports::load_text port_setup [ports::reference port_setup \
        {{HB4xp67 18954 2160} {HB4xp67 19332 2160} {HB3xp67 19710 2160}} {} {25.7 60.0 60.0 80.0}] full
    t::expect_caught measured "cells that break the shift setup" [ports::check_measured_hops] "*HB3xp67 HB4xp67 HB4xp67*"
    ports::load_text port_setup [ports::reference port_setup {{HB3xp67 19710 2160}} {} {-52.7 60.0 60.0 80.0}] shortest
    t::expect_caught measured "the longest cell dropped twice" [ports::check_measured_hops]
}

# A port hop that holds an HB1xp67 of an earlier round and still measures
# 5 ps is -10 ps bare: the cell goes and one HB3xp67 covers 30 ps
proc test::port_again {} {
    ports::plan port_again
    t::require [ports::check_round]
    global P
    if {"remove scan_hold_0_1" ni [lmap edit $P(edits) { join $edit " " }]} {
        t::fail "again: the HB1xp67 of the earlier round is kept on a hop that misses with it"
    }
}

proc test::checker_port_again {} {
    pc::load_snapshot [pc::without_measured [ports::snapshot port_again]]
    set check [ports::expected_hop {5.0 4800.0} {HB1xp67}]
    if {[lindex $check 0] ne {HB3xp67} || abs([lindex $check 1] - 20.3) > 0.01} {
        t::fail "the rule gives $check for port_again, expected HB3xp67 20.3"
    }
    set text [ports::reference port_again {} {} {5.0 60.0 60.0 80.0}]
    ports::load_text port_again $text kept
    t::expect_caught measured "the old cell kept on a hop that misses with it" [ports::check_measured_hops] "*scan_in*"
    # a second cell added in front of the old one: {HB1xp67 HB2xp67} reaches 37.4 ps
    set text [rp::edit_glob $text "stat hold_cells *" "stat hold_cells 1"]
    set at [string first "hop 0" $text]
    set text [string range $text 0 [expr {$at - 1}]][join [list "cell scan_hold_0_2 HB2xp67_ASAP7_75t_R 19548 2160 hold" \
        "net scan_net_hold_0_2" "connect scan_hold_0_2 A scan_in\[0\]" "connect scan_hold_0_2 Y scan_net_hold_0_2" \
        "connect scan_hold_0_1 A scan_net_hold_0_2"] \n]\n[string range $text $at end]
    set text [rp::edit_glob $text "hop 0 @ *" [format "hop 0 @ scan_in\[0\] h0 SI %.2f 27.4" 4.0]]
    set text [rp::edit_glob $text "stat worst_hold_slack_ps *" "stat worst_hold_slack_ps 27.4"]
    ports::load_text port_again $text added
    t::expect_caught measured "a cell added beside the old one" [ports::check_measured_hops] "*HB1xp67 HB2xp67*"
}

# First round

proc test::port_first {} {
    ports::plan port_first
    t::require [pc::check_all]
    t::require [ports::check_first_round]
}

proc test::checker_port_first {} {
    ports::load_text port_first [ports::reference port_first {} {} {- 31.1 31.1 -}] good
    t::require [pc::check_all]
    t::require [ports::check_first_round]
    ports::load_text port_first [ports::reference port_first {{HB4xp67 19656 2160}} {} {- 31.1 31.1 -}] cell
    t::expect_caught first "a delay cell on a scan-in hop in the first round" [ports::check_first_round]
    ports::load_text port_first [ports::reference port_first {} {} {- 31.1 31.1 339.4}] slack
    t::expect_caught first "a predicted slack on a scan-out hop" [ports::check_first_round]
}

# First round with port lines: a port hop is predicted from its port's line
# like any other hop (alnasl-scan planner, Port hops): hold at the fast corner
# with the port buffer's delay, and the cells of the least area for its deficit
proc ports::port_buffer_fast {cells} {
    global S N
    set total 0.0
    foreach cell $cells {
        if {[pc::scan_cell_role $cell] eq "port"} {
            set total [expr {$total + [lindex $S(ldelay,$N(master,$cell)) 1]}]
        }
    }
    return $total
}

proc ports::hold_capture {launch capture period} {
    expr {$capture + floor(($launch - $capture) / $period + 1e-9) * $period}
}

proc ports::check_predicted {{tolerance 0.5}} {
    global S P N PC
    set failures {}
    set target [pc::option S hold_target_ps]
    set period $PC(period)
    foreach id $P(chains) {
        set hops [pc::chain_hops $id]
        foreach hop [list [lindex $hops 0] [lindex $hops end]] {
            lassign $hop driver driverPin load loadPin
            set line [hop_line $id $driver $load]
            set name "chain $id $driver $driverPin to $load $loadPin"
            if {$line eq ""} {
                lappend failures "predicted: $name has no hop line"
                continue
            }
            set length [lindex $line 5]
            if {$driver eq "@"} {
                if {![info exists S(port_arrival,$driverPin)]} continue
                lassign $S(port_arrival,$driverPin) edge fast slow
                set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
                lassign [pc::offsets $load] - capture
                set at [hold_capture $offset $capture $period]
                set clock [lindex $S(arrival,$load,[pc::clock_pin S $N(master,$load)]) 0]
                set wire [pc::wire_delay $length [pc::pin_cap $load $loadPin]]
                set bare [expr {$offset + $fast + $wire - ($at + $clock + $S(hold,$load,$loadPin))}]
                set onHop [pc::hop_cells $load $loadPin]
                set got [names_of [hold_cells_on $load $loadPin]]
            } else {
                if {![info exists S(port_required,$loadPin)]} continue
                lassign $S(port_required,$loadPin) edge fast slow
                set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
                lassign [pc::offsets $driver] launch
                set at [hold_capture $launch $offset $period]
                set clock [lindex $S(arrival,$driver,[pc::clock_pin S $N(master,$driver)]) 0]
                set onHop [pc::hop_cells_port $loadPin]
                set portCap 0.0
                foreach cell $onHop {
                    if {[pc::scan_cell_role $cell] eq "port"} {
                        set portCap [dict get $S(lpin,$N(master,$cell),A) cap]
                    }
                }
                set wire [pc::wire_delay $length $portCap]
                set bare [expr {$launch + $clock + [lindex $S(clk2q,$driver) 0] + $wire - ($at + $fast)}]
                set got [names_of [hold_cells_on @ $loadPin]]
            }
            set withBuffer [expr {$bare + [port_buffer_fast $onHop]}]
            set cells {}
            if {$target - $withBuffer > 0} { set cells [least_area [expr {$target - $withBuffer}]] }
            set slack [expr {$withBuffer + [fast_sum $cells]}]
            if {$got ne $cells} {
                lappend failures [format "predicted: %s is %.1f ps short with its port buffer and has delay cells {%s}, its port line gives {%s}" \
                    $name [expr {$target - $withBuffer}] $got $cells]
            }
            set reported [lindex $line 6]
            if {![string is double -strict $reported] || abs($reported - $slack) > $tolerance} {
                lappend failures [format "predicted: %s has slack %s on its hop line, its port line gives %.1f ps" $name $reported $slack]
            }
        }
    }
    return $failures
}

# Every flop's clock arrives 18 ps after the scan-in port's data, and the
# port buffer gives 13.7 ps, so the hop from scan_in[0] is 34.2 ps short of
# the 20 ps target and takes one HB4xp67 in the first round
proc test::port_predicted {} {
    ports::plan port_predicted
    t::require [pc::check_all]
    t::require [ports::check_predicted]
    t::require [ports::check_port_places]
    global P
    if {[ports::names_of [ports::hold_cells_on h0 SI]] ne "HB4xp67"} {
        t::fail "predicted: the first round puts {[ports::names_of [ports::hold_cells_on h0 SI]]} between scan_in\[0\] and h0, not one HB4xp67"
    }
}

proc test::checker_port_predicted {} {
    set text [ports::plan_text port_predicted]
    t::require [ports::check_predicted]
    # the port line left out: the hop bare, with no slack, as the older rule has it
    set bare [string map {"connect scan_hold_0_1 A scan_net_port_in_0\n" "" "connect scan_hold_0_1 Y scan_net_hold_0_1\n" ""
                           "connect h0 SI scan_net_hold_0_1" "connect h0 SI scan_net_port_in_0"
                           "net scan_net_hold_0_1\n" ""} $text]
    set bare [rp::edit_glob $bare "hop 0 @ scan_in*" "hop 0 @ scan_in\[0\] h0 SI 4.0 -"]
    set bare [regsub {cell scan_hold_0_1 [^\n]*\n} $bare ""]
    set bare [rp::edit $bare "stat hold_cells 1" "stat hold_cells 0"]
    ports::load_text port_predicted $bare bare
    set failures [ports::check_predicted]
    t::expect_caught predicted "a scan-in hop left bare in the first round" $failures "*scan_in*h0*{}*HB4xp67*"
    t::expect_caught predicted "a scan-in hop without its predicted slack" $failures "*slack - *"
    # the port buffer's delay not counted: 47.9 ps short takes HB4xp67 and HB1xp67
    set unbuffered [string map {"HB4xp67_ASAP7_75t_R 19656" "HB1xp67_ASAP7_75t_R 19818"} $text]
    set at [string first "\nnet scan_net_hold_0_1\n" $unbuffered]
    set unbuffered [string replace $unbuffered $at $at "\ncell scan_hold_0_2 HB4xp67_ASAP7_75t_R 19440 2160 hold\n"]
    set unbuffered [string map {"connect scan_hold_0_1 A scan_net_port_in_0" "connect scan_hold_0_2 A scan_net_port_in_0\nconnect scan_hold_0_2 Y scan_net_hold_0_2\nconnect scan_hold_0_1 A scan_net_hold_0_2"
                                 "net scan_net_hold_0_1\n" "net scan_net_hold_0_1\nnet scan_net_hold_0_2\n"} $unbuffered]
    set unbuffered [rp::edit_glob $unbuffered "hop 0 @ scan_in*" "hop 0 @ scan_in\[0\] h0 SI 4.0 40.0"]
    set unbuffered [rp::edit $unbuffered "stat hold_cells 1" "stat hold_cells 2"]
    ports::load_text port_predicted $unbuffered unbuffered
    t::expect_caught predicted "cells sized without the port buffer's delay" [ports::check_predicted] "*HB1xp67 HB4xp67*"
}

# The scan-out port asks for its data 62 ps past the edge and the last flop
# gives it 55 ps through the port buffer, so the first round puts one
# HB3xp67 to the right of h2
proc test::port_predicted_out {} {
    ports::plan port_predicted_out
    t::require [pc::check_all]
    t::require [ports::check_predicted]
    t::require [ports::check_port_places]
    if {[ports::names_of [ports::hold_cells_on @ scan_out\[0\]]] ne "HB3xp67"} {
        t::fail "predicted: the first round puts {[ports::names_of [ports::hold_cells_on @ scan_out\[0\]]]} between h2 and scan_out\[0\], not one HB3xp67"
    }
}

proc test::checker_port_predicted_out {} {
    set text [ports::plan_text port_predicted_out]
    t::require [ports::check_predicted]
    set wrong [string map {"cell scan_hold_0_1 HB3xp67_ASAP7_75t_R" "cell scan_hold_0_1 HB2xp67_ASAP7_75t_R"} $text]
    ports::load_text port_predicted_out $wrong short
    t::expect_caught predicted "a scan-out hop given a cell that leaves it short" [ports::check_predicted] "*scan_out*HB2xp67*HB3xp67*"
}

# Port buffers as built: kept beside their ports, following new end elements

proc ports::plan_text {name} {
    set result [t::run_planner [snapshot $name]]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for $name (status [dict get $result status]: [dict get $result stderr])"
    }
    set handle [open [dict get $result plan]]
    set text [read $handle]
    close $handle
    load $name [dict get $result plan]
    return $text
}

# The plan's chain 0 runs from FIRST to LAST, as the case needs for its point
proc ports::check_ends {first last} {
    global P
    set elems [lmap elem $P(elems,0) { dict get $elem inst }]
    if {[lindex $elems 0] ne $first || [lindex $elems end] ne $last} {
        return [list "ends: chain 0 is planned as {$elems}, the case needs it from $first to $last"]
    }
    return {}
}

proc test::port_kept {} {
    ports::plan port_kept
    t::require [pc::check_all]
    t::require [ports::check_first_round]
    global P
    if {[llength $P(edits)]} { t::fail "kept: a chain that keeps its ends and port buffers is edited: [join $P(edits) {; }]" }
}

proc test::checker_port_kept {} {
    set text [ports::plan_text port_kept]
    set at [string first "\nhop " $text]
    set wrong [string replace $text $at $at "\nremove scan_port_in_0\nconnect h0 SI scan_in\[0\]\n"]
    ports::load_text port_kept $wrong removed
    t::expect_caught ports "a port buffer removed on a chain that keeps its ends" [pc::check_port_buffers] "*scan_in*not its port buffer*"
}

proc test::port_follow {} {
    ports::plan port_follow
    t::require [pc::check_all]
    t::require [ports::check_first_round]
    t::require [ports::check_ends h0 h2]
}

proc test::checker_port_follow {} {
    set text [ports::plan_text port_follow]
    t::require [ports::check_ends h0 h2]
    # the scan-in buffer left behind, and the scan-out buffer replaced by a new one
    set wrong [rp::edit $text "connect h0 SI scan_net_port_in_0" "connect h0 SI scan_in\[0\]"]
    set wrong [rp::edit $wrong "connect scan_port_out_0 A h2_qn" [join [list \
        "remove scan_port_out_0" "cell scan_port_out_0_1 BUFx2_ASAP7_75t_R 26838 1080 port" "net scan_net_port_out_0_1" \
        "connect scan_port_out_0_1 A h2_qn" "connect scan_port_out_0_1 Y scan_net_port_out_0_1" \
        "connect @ scan_out\[0\] scan_net_port_out_0_1"] \n]]
    ports::load_text port_follow $wrong left
    set failures [pc::check_port_buffers]
    t::expect_caught ports "a scan-in port buffer left off the new first element" $failures "*scan_in*meets h0, not its port buffer*"
    t::expect_caught ports "a scan-out port buffer replaced by a new one" $failures "*scan_out*not its port buffer*"
}

proc test::port_new {} {
    ports::plan port_new
    t::require [pc::check_all]
    t::require [ports::check_first_round]
    t::require [ports::check_ends h0 h2]
}

proc test::checker_port_new {} {
    set text [ports::plan_text port_new]
    set lines [split [string trimright $text \n] \n]
    set lines [lmap line $lines { expr {[string match "* scan_port_in_0 *" $line] || $line eq "net scan_net_port_in_0" ? [continue] : $line} }]
    set wrong [rp::edit [join $lines \n]\n "connect h0 SI scan_net_port_in_0" "connect h0 SI scan_in\[0\]"]
    set wrong [rp::edit $wrong "stat port_buffers 2" "stat port_buffers 1"]
    ports::load_text port_new $wrong bare
    t::require [concat [pc::check_format] [pc::check_chains] [pc::check_stats]]
    t::expect_caught ports "a new first element that meets its scan-in port directly" [pc::check_port_buffers] "*scan_in*without a port buffer*"
}

# Measured round: 5 ps through the port buffer is 15 ps short, one HB1xp67
# after the buffer, whose delay is already in the figure
proc test::port_buffer_measured {} {
    ports::plan port_buffer_measured
    t::require [ports::check_round]
}

proc test::checker_port_buffer_measured {} {
    set text [ports::plan_text port_buffer_measured]
    # the buffer's delay counted twice off: 28.7 ps short takes an HB2xp67
    set wrong [string map {HB1xp67 HB2xp67 "h0 SI 4.0 20.0" "h0 SI 4.0 27.4"} $text]
    set wrong [rp::edit $wrong "stat worst_hold_slack_ps 20.0" "stat worst_hold_slack_ps 27.4"]
    ports::load_text port_buffer_measured $wrong doubled
    t::expect_caught measured "cells sized without the port buffer's delay" [ports::check_measured_hops] "*HB2xp67*"
    # the delay cell put in front of the port buffer
    set wrong [rp::edit $text "connect scan_hold_0_1 A scan_net_port_in_0" "connect scan_hold_0_1 A scan_in\[0\]"]
    set wrong [rp::edit $wrong "connect h0 SI scan_net_hold_0_1" "connect h0 SI scan_net_port_in_0\nconnect scan_port_in_0 A scan_net_hold_0_1"]
    ports::load_text port_buffer_measured $wrong swapped
    t::expect_caught ports "a delay cell between the port and its port buffer" [pc::check_port_buffers] "*meets scan_hold_0_1*"
}

# Errors: exit status 2, one message line naming the error, no plan left,
# not even one that an earlier run wrote

set ::portErrors {
    port_error_place {port_place {bad snapshot or plan}}
    port_error_twice {port_in {bad snapshot or plan}}
    port_error_unknown {port_in {bad snapshot or plan} {unknown port}}
}

proc ports::run_over_stale {snapPath {planner ""}} {
    set stale [file join $t::work stale_[file rootname [file tail $snapPath]].txt]
    rp::write $stale "alnasl-plan 1\n"
    if {$planner eq ""} { set planner $t::planner }
    if {![file executable [lindex $planner 0]]} { error "no planner binary at \"$planner\"" }
    set status 0
    if {[catch {exec {*}$planner $snapPath $stale 2> $stale.err} output options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $code}]
    }
    set handle [open $stale.err]
    set stderr [string trimright [read $handle] \n]
    close $handle
    puts "planner over an old plan: [file tail $snapPath], status $status"
    return [dict create status $status stderr $stderr written [file exists $stale] temporary [file exists $stale.tmp]]
}

proc ports::error_check {result name} {
    set failures {}
    set messages [lrange [dict get $::portErrors $name] 1 end]
    if {[dict get $result status] ne "2"} { lappend failures "error: $name exits with [dict get $result status], not 2" }
    if {[dict get $result written]} { lappend failures "error: $name left a plan file" }
    if {[dict get $result temporary]} { lappend failures "error: $name left a temporary plan file" }
    set lines [split [dict get $result stderr] \n]
    set named 0
    foreach message $messages {
        if {[llength $lines] == 1 && [string match "alnasl-plan: $message: *" [lindex $lines 0]]} { set named 1 }
    }
    if {!$named} {
        set wanted [join [lmap message $messages { string cat "\"alnasl-plan: $message: ...\"" }] " or "]
        lappend failures "error: $name should give one line $wanted, gave \"[dict get $result stderr]\""
    }
    return $failures
}

# The error case is its base with one line added, and the base plans
proc ports::one_line_more {name base} {
    set read [list apply {{path} { set h [open $path]; set t [split [string trimright [read $h] \n] \n]; close $h; return $t }}]
    set lines [lsearch -all -inline -not -glob [{*}$read [snapshot $name]] "#*"]
    set baseLines [lsearch -all -inline -not -glob [{*}$read [snapshot $base]] "#*"]
    set extra {}
    foreach line $lines {
        set at [lsearch -exact $baseLines $line]
        if {$at < 0} { lappend extra $line } else { set baseLines [lreplace $baseLines $at $at] }
    }
    if {[llength $extra] != 1 || [llength $baseLines]} {
        return [list "case: $name should be $base with one line more, it adds {$extra} and drops {$baseLines}"]
    }
    if {![string match "measured_port *" [lindex $extra 0]]} {
        return [list "case: $name adds \"[lindex $extra 0]\", not a measured_port line"]
    }
    puts "$name is $base with \"[lindex $extra 0]\""
    return {}
}

foreach name [dict keys $::portErrors] {
    proc test::$name {} [string map [list NAME $name] {
        set base [lindex [dict get $::portErrors NAME] 0]
        t::require [ports::one_line_more NAME $base]
        set result [t::run_planner [ports::snapshot $base]]
        if {[dict get $result status] != 0} { t::fail "case: the base $base does not plan: [dict get $result stderr]" }
        t::require [ports::error_check [t::run_planner [ports::snapshot NAME]] NAME]
        t::require [ports::error_check [ports::run_over_stale [ports::snapshot NAME]] NAME]
    }]
}

# Stand-in planners: a success, a plan left behind and a vague message are caught
proc test::checker_port_errors {} {
    set script [file join $t::work fake.tcl]
    rp::write $script {
        lassign $argv mode snapshot plan
        switch -- $mode {
            succeed { set h [open $plan w]; puts $h "alnasl-plan 1"; close $h; exit 0 }
            leave { puts stderr "alnasl-plan: bad snapshot or plan: line 9: measured_port in pass 1"; exit 2 }
            vague { file delete $plan; puts stderr "alnasl-plan: measured_port twice"; exit 2 }
            right { file delete $plan; puts stderr "alnasl-plan: bad snapshot or plan: line 9: measured_port in pass 1"; exit 2 }
        }
    }
    set snapPath [ports::snapshot port_error_place]
    foreach mode {succeed leave vague} {
        set result [ports::run_over_stale $snapPath [list [info nameofexecutable] $script $mode]]
        t::expect_caught error "a stand-in planner that does \"$mode\"" [ports::error_check $result port_error_place]
    }
    t::require [ports::error_check [ports::run_over_stale $snapPath [list [info nameofexecutable] $script right]] port_error_place]
    t::expect_caught case "a case that differs from its base in two lines" [ports::one_line_more port_error_place port_in]
}

source [file join [file dirname [file normalize [info script]]] run.tcl]
