# Case builders, cost model, list moves and checks shared by the pass-2 reorder tests

namespace eval reorder {
    namespace export *
}

# Case builders

# Every flop sits on a clock leaf of its own, so that the leaf run moves of
# the reorder only ever see runs of one flop
proc reorder::flop {name cell x y clock arrival} {
    variable leaves
    set leaf clk_leaf_$name
    gs::gate u_leaf_$name BUFx2 [expr {19980 + 540 * [incr leaves]}] 40230 $clock $leaf
    gs::net $leaf clock
    gs::flop $name $cell $x $y $leaf
    gs::shift_figures $name CLK $arrival [expr {$arrival + 150}]
    set ::gs::state(slack,$name) 300
}

proc reorder::begin {design note clocks} {
    variable leaves 0
    gs::begin $design cts
    gs::note $note
    gs::scan_setup 1
    set y 30000
    foreach clock $clocks {
        gs::clock_port $clock 800 0 $y
        incr y 10000
    }
    gs::line "spec mix_all"
    gs::line "spec option hold_target_ps 20"
    # the worst functional slack is off the chain, so no driver is protected
    gs::port func_in input 0 60000
    gs::gate u_logic INVx1 19980 60210 func_in logic_out
    gs::timing "slack u_logic Y 50"
}

proc reorder::built {names} {
    gs::built_chain 0 [lmap name $names { expr {[llength $name] > 1 ? $name : [list $name SI QN 1]} }]
}

# Cost model of the reorder, from the snapshot

proc reorder::point {element} {
    global S N0
    if {[string index $element 0] eq "@"} { return [pc::port_xy S [string range $element 1 end]] }
    return [pc::centre S N0 $element]
}

proc reorder::hop_um {from to} {
    global S
    pc::distance_um S [point $from] [point $to]
}

# ELEMENTS from scan_in[0] to scan_out[0]
proc reorder::with_ports {elements} {
    concat [list @scan_in\[0\]] $elements [list @scan_out\[0\]]
}

proc reorder::wire {elements} {
    set total 0.0
    set path [with_ports $elements]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set total [expr {$total + [hop_um $from $to]}]
    }
    return $total
}

# Predicted hold slack of a flop-to-flop hop without delay cells
proc reorder::slack {driver load} {
    global S N0
    set pinCap [dict get $S(lpin,$N0(master,$load),SI) cap]
    set delay [pc::wire_delay [hop_um $driver $load] $pinCap]
    pc::predicted_slack $driver $load SI $delay N0 D0 C0
}

# The delay_cells as {fast area}
proc reorder::delay_cells {} {
    global S
    set result {}
    foreach name [pc::option S delay_cells] {
        foreach key [array names S ldelay,*] {
            set master [string range $key 7 end]
            if {[pc::base $master] ne $name} continue
            lappend result [list [lindex $S($key) 1] [dict get $S(lib,$master) area]]
        }
    }
    return $result
}

# Least area of at most eight delay cells whose fast delays reach DEFICIT
proc reorder::least_area {deficit} {
    variable best ""
    set cells [delay_cells]
    search $cells 0 0 0.0 0.0 $deficit
    if {$best eq ""} {
        return [expr {8 * [lindex [lsort -real -index 0 $cells] end 1]}]
    }
    return $best
}

proc reorder::search {cells from count delay area deficit} {
    variable best
    if {$count && $delay >= $deficit - 1e-9} {
        if {$best eq "" || $area < $best} { set best $area }
        return
    }
    if {$count == 8} return
    for {set index $from} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] fast cellArea
        search $cells $index [expr {$count + 1}] [expr {$delay + $fast}] [expr {$area + $cellArea}] $deficit
    }
}

# 40 um per um2 of the cells the deficit takes, plus 0.1 um per ps
proc reorder::charge {driver load} {
    global S
    variable charges
    set key [list $S(design) $driver $load]
    if {[info exists charges($key)]} { return $charges($key) }
    set deficit [expr {[pc::option S hold_target_ps] - [slack $driver $load]}]
    set charges($key) [expr {$deficit <= 0 ? 0.0 : 40.0 * [least_area $deficit] + 0.1 * $deficit}]
}

# Route length plus hold charge of a chain of flops
proc reorder::cost {flops} {
    set total [wire $flops]
    foreach driver [lrange $flops 0 end-1] load [lrange $flops 1 end] {
        set total [expr {$total + [charge $driver $load]}]
    }
    return $total
}

# Moves on a list

proc reorder::swap {order i j} {
    set first [lindex $order $i]
    lset order $i [lindex $order $j]
    lset order $j $first
    return $order
}

proc reorder::reverse {order i j} {
    lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]
}

# The run of LENGTH from position I put just after (or before) the element
# at position J, reversed with TURN 1
proc reorder::move {order i length j where {turn 0}} {
    set segment [lrange $order $i [expr {$i + $length - 1}]]
    set target [lindex $order $j]
    set rest [lreplace $order $i [expr {$i + $length - 1}]]
    set at [lsearch -exact $rest $target]
    if {$where eq "after"} { incr at }
    if {$turn} { set segment [lreverse $segment] }
    linsert $rest $at {*}$segment
}

# Every swap, reversal and one-flop move between positions FIRST and LAST
proc reorder::simple_moves {order first last} {
    set result {}
    for {set i $first} {$i <= $last} {incr i} {
        for {set j $first} {$j <= $last} {incr j} {
            if {$i == $j} continue
            if {$i < $j} {
                lappend result [list "swap $i $j" [swap $order $i $j]]
                lappend result [list "reverse $i..$j" [reverse $order $i $j]]
            }
            foreach where {after before} {
                lappend result [list "move $i $where $j" [move $order $i 1 $j $where]]
            }
        }
    }
    return $result
}

# Every order of ITEMS
proc reorder::permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [linsert $rest 0 $item]
        }
    }
    return $result
}

# The cheapest order by COMMAND and the cost of the next one
proc reorder::cheapest {orders command} {
    set best ""
    set bestCost ""
    set second ""
    foreach order $orders {
        set cost [{*}$command $order]
        if {$bestCost eq "" || $cost < $bestCost} {
            set second $bestCost
            set best $order
            set bestCost $cost
        } elseif {$second eq "" || $cost < $second} {
            set second $cost
        }
    }
    return [list $best $bestCost $second]
}

# Plan facts

proc reorder::planned {} {
    global P
    if {![info exists P(elems,0)]} { return {} }
    lmap elem $P(elems,0) { dict get $elem inst }
}

proc reorder::built_order {} {
    global S
    lmap elem $S(elems,0) { lindex $elem 0 }
}

proc reorder::stat {name} {
    global P
    if {![dict exists $P(stats) $name]} { return "" }
    dict get $P(stats) $name
}

# Checks, each returning failures that start with its name

proc reorder::check_order {expected planned} {
    if {$planned ne $expected} {
        return [list "order: chain 0 is planned as {$planned}, expected {$expected}"]
    }
    return {}
}

# The plan gives wire_um to 0.1 um
proc reorder::check_wire {expected reported} {
    if {![string is double -strict $reported] || abs($reported - $expected) > 0.051} {
        return [list [format "wire: wire_um is %s, the expected order gives %.2f um" $reported $expected]]
    }
    return {}
}

# The flop that launches the latch stays directly before it
proc reorder::check_launcher {latch launcher planned} {
    set at [lsearch -exact $planned $latch]
    if {$at < 1 || [lindex $planned [expr {$at - 1}]] ne $launcher} {
        return [list "latch: $latch follows \"[lindex $planned [expr {$at - 1}]]\", not its launcher $launcher (chain {$planned})"]
    }
    return {}
}

# The classes along the chain and the flops of every piece stay as built
proc reorder::check_pieces {built planned} {
    global PC
    set failures {}
    set before [lmap flop $built { set PC(class,$flop) }]
    set after [lmap flop $planned { expr {[info exists PC(class,$flop)] ? $PC(class,$flop) : "?"} }]
    if {$before ne $after} {
        lappend failures "pieces: the classes run {$after} along the planned chain, built {$before}"
    }
    foreach class [lsort -unique $before] {
        set was [lsort [lmap flop $built { expr {$PC(class,$flop) eq $class ? $flop : [continue]} }]]
        set now [lsort [lmap flop $planned { expr {[info exists PC(class,$flop)] && $PC(class,$flop) eq $class ? $flop : [continue]} }]]
        if {$was ne $now} { lappend failures "pieces: the $class piece holds {$now}, built {$was}" }
    }
    return $failures
}

proc reorder::check_hold {} {
    global S
    set failures {}
    set target [pc::option S hold_target_ps]
    if {[stat hold_cells] ne "0"} { lappend failures "hold: [stat hold_cells] delay cells, the expected order needs none" }
    set worst [stat worst_hold_slack_ps]
    if {![string is double -strict $worst] || $worst < $target} {
        lappend failures "hold: worst predicted slack $worst ps, below the $target ps target"
    }
    return $failures
}

# Cases of a test file

# The committed cases of namespace NS are what its builders write now
proc reorder::check_cases_current {ns} {
    set folder [file join $t::work cases]
    file mkdir $folder
    foreach name [${ns}::cases] { ${ns}::write_case $name $folder }
    set kept_folder [set ${ns}::folder]
    set made [lsort [glob -tails -directory $folder *.snap]]
    set kept [lsort [glob -nocomplain -tails -directory $kept_folder *.snap]]
    if {$made ne $kept} { t::fail "cases: the builders write {$made}, the folder holds {$kept}" }
    foreach name $made {
        if {$name ni $kept} continue
        t::require [lmap failure [compare_files [file join $folder $name] [file join $kept_folder $name]] {
            string map {determinism: cases:} $failure
        }]
    }
}

# A copy of the cases of NS with one snapshot edited by hand (FROM to TO in case NAME) must fail
# the test CURRENT, naming the edited file
proc reorder::check_edited_case {ns name from to current pattern} {
    set folder [set ${ns}::folder]
    set ${ns}::folder [file join $t::work cases]
    file mkdir [set ${ns}::folder]
    foreach path [glob -directory $folder *.snap] { file copy $path [set ${ns}::folder] }
    set path [${ns}::snapshot $name]
    set handle [open $path]
    set text [read $handle]
    close $handle
    rp::write $path [string map [list $from $to] $text]
    set t::work [file join $t::work current]
    file mkdir $t::work
    set before [llength $t::failures]
    $current
    set found [lrange $t::failures $before end]
    set t::failures [lrange $t::failures 0 [expr {$before - 1}]]
    set ${ns}::folder $folder
    t::expect_caught cases "a snapshot edited by hand" $found $pattern
}
