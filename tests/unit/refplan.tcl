# Plan writer for right and wrong plans in the checker tests and the wire baseline

namespace eval rp {}

# Items of a chain description:
#   FLOP                 a flop
#   latch                a lockup latch after the flop before, by the rules
#   {latch MASTER NET}   a latch of that master clocked from NET
#   {hold MASTER}        a delay cell before the next element
# Options: -offs {{inst code detail} ...}, -gates {gate ...}, -auto 0|1,
# -ports 0|1 (with -auto 1 the writer adds latches, buffers and delay cells
# itself, and with -ports 1 the port buffers).
proc rp::build {chains args} {
    global S N0 D0 C0 PC
    set options [dict merge {-offs {} -gates {} -auto 1 -ports 1} $args]
    set pass [expr {$S(stage) eq "cts" ? 2 : 1}]
    set period [expr {[info exists S(spec,shift_period)] ? $S(spec,shift_period) : 10000}]
    set edits(cell) {}
    set edits(net) {}
    set edits(connect) {}
    set edits(remove) {}
    set elemLines {}
    set hopLines {}
    set roles {lockup 0 hold 0 buffer 0 port 0}
    set lengths {}
    set latchCount 0
    set wire 0.0
    set longest 0.0
    set worst ""
    # working copy of locations and masters for new cells
    array set loc {}
    array set masterOf {}
    for {set id 0} {$id < [llength $chains]} {incr id} {
        set items [expand_chain $id [lindex $chains $id] [dict get $options -auto]]
        set in [lindex $S(spec,scan_in) $id]
        set out [lindex $S(spec,scan_out) $id]
        lappend elemLines "chain $id $in $out"
        set net $N0(pin,@,$in)
        set previous [list @ $in]
        set previousPoint [pc::port_xy S $in]
        set launcher ""
        set counter(lockup) 0
        set counter(hold) 0
        set counter(buffer) 0
        set pending {}
        set length 0
        set hopDelay 0.0
        # port buffers: always in pass 1, in pass 2 where the end element changed
        set flops [lmap item $items { expr {[llength $item] == 1 && $item ne "latch" ? $item : [continue]} }]
        set builtChain [expr {[info exists S(elems,$id)] ? $S(elems,$id) : {}}]
        set portIn [expr {[dict get $options -ports] && ($pass == 1 || [lindex $flops 0] ne [lindex $builtChain 0 0])}]
        set portOut [expr {[dict get $options -ports] && ($pass == 1 || [lindex $flops end] ne [lindex $builtChain end 0])}]
        set bufferMaster [full_master [lindex [pc::option S delay_cells] 0] ""]
        if {$portIn} {
            lappend pending [list scan_port_in_$id $bufferMaster port $net scan_net_port_in_$id $in]
            set net scan_net_port_in_$id
            dict incr roles port
        }
        foreach item [concat $items [list [list end]]] {
            set kind [lindex $item 0]
            if {$kind eq "end" && $portOut && ![llength $pending]} {
                lappend pending [list scan_port_out_$id $bufferMaster port $net scan_net_port_out_$id $out]
                set net scan_net_port_out_$id
                dict incr roles port
            }
            if {$kind eq "hold" || $kind eq "buffer"} {
                set master [full_master [lindex $item 1] $launcher]
                incr counter($kind)
                set name scan_${kind}_${id}_$counter($kind)
                set newNet scan_net_${kind}_${id}_$counter($kind)
                lappend pending [list $name $master $kind $net $newNet]
                set net $newNet
                if {$kind eq "hold"} {
                    set hopDelay [expr {$hopDelay + [lindex $S(ldelay,$master) 1]}]
                }
                dict incr roles $kind
                continue
            }
            # where this element sits
            if {$kind eq "end"} {
                set here [list @ $out]
                set point [pc::port_xy S $out]
            } elseif {$kind eq "latch"} {
                lassign $item - master clockNet
                if {$master eq ""} {
                    set option [expr {[pc::cell_edge S $N0(master,$launcher)] eq "rise" ? "lockup_rise" : "lockup_fall"}]
                    set master [full_master [pc::option S $option] $launcher]
                }
                if {$clockNet eq ""} { set clockNet $N0(pin,$launcher,[pc::clock_pin S $N0(master,$launcher)]) }
                incr counter(lockup)
                set name scan_lockup_${id}_$counter(lockup)
                lassign $N0(loc,$launcher) x y
                set x [expr {$x + [dict get $S(lib,$N0(master,$launcher)) width]}]
                set loc($name) [list $x $y]
                set masterOf($name) $master
                lappend edits(cell) "cell $name $master $x $y lockup"
                set here [list $name D]
                set point [list [expr {$x + [dict get $S(lib,$master) width] / 2.0}] [expr {$y + 135.0}]]
                dict incr roles lockup
                incr latchCount
            } else {
                set here [list $item SI]
                set point [pc::centre S N0 $item]
            }
            # cells waiting on this hop: buffers next to the driver, spread
            # along the hop, delay cells next to the load
            set count [llength $pending]
            set k 0
            foreach cellInfo $pending {
                lassign $cellInfo name master role inNet outNet port
                if {$role eq "port"} {
                    lassign [pc::port_place $port $master] x y
                    lappend edits(cell) "cell $name $master $x $y $role"
                    lappend edits(net) "net $outNet"
                    lappend edits(connect) "connect $name A $inNet" "connect $name Y $outNet"
                    continue
                }
                if {$role eq "hold"} {
                    set cx [lindex $point 0]
                    set cy [lindex $point 1]
                } else {
                    set fraction [expr {double($k) / $count}]
                    set cx [expr {[lindex $previousPoint 0] + $fraction * ([lindex $point 0] - [lindex $previousPoint 0])}]
                    set cy [expr {[lindex $previousPoint 1] + $fraction * ([lindex $point 1] - [lindex $previousPoint 1])}]
                }
                set x [expr {int($cx) - int($cx) % 54}]
                set y [expr {1080 + ((int($cy) - 1080) / 270) * 270}]
                lappend edits(cell) "cell $name $master $x $y $role"
                lappend edits(net) "net $outNet"
                lappend edits(connect) "connect $name A $inNet" "connect $name Y $outNet"
                incr k
            }
            set pending {}
            # the hop line
            set distance [pc::distance_um S $previousPoint $point]
            set wire [expr {$wire + $distance}]
            set longest [expr {max($longest, $distance)}]
            set slack -
            if {$pass == 2 && [lindex $previous 0] ne "@" && [lindex $here 0] ne "@"} {
                set loadInst [lindex $here 0]
                set loadMaster [expr {[info exists N0(master,$loadInst)] ? $N0(master,$loadInst) : $masterOf($loadInst)}]
                set slack [rp_slack [lindex $previous 0] $loadInst [lindex $here 1] $hopDelay $distance $loadMaster]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend hopLines [format "hop %d %s %s %.2f %s" $id [join $previous { }] [join $here { }] $distance $slack]
            set hopDelay 0.0
            # the connection into this element
            if {$kind eq "end"} {
                if {$N0(pin,@,$out) ne $net} { lappend edits(connect) "connect @ $out $net" }
                break
            }
            if {$kind eq "latch"} {
                set newNet scan_net_${id}_$counter(lockup)
                lappend edits(net) "net $newNet"
                lappend edits(connect) "connect $name D $net" "connect $name CLK $clockNet" "connect $name Q $newNet"
                lappend elemLines "elem $id $name D Q 0 [lindex $PC(class,$launcher) 0]"
                set net $newNet
                set previous [list $name Q]
            } else {
                if {![info exists N0(pin,$item,SI)] || $N0(pin,$item,SI) ne $net} {
                    lappend edits(connect) "connect $item SI $net"
                }
                lappend elemLines "elem $id $item SI QN 1 $PC(class,$item)"
                set net $N0(pin,$item,QN)
                set previous [list $item QN]
                set launcher $item
                incr length
            }
            set previousPoint $point
        }
        lappend lengths $length
    }
    set chained {}
    foreach chain $chains {
        foreach item $chain { if {[llength $item] == 1 && [info exists N0(master,$item)] && [pc::is_flop S $N0(master,$item)]} { lappend chained $item } }
    }
    set tree [pc::enable_nets $chained]
    foreach gate [dict get $options -gates] {
        set test [dict get $S(lseq,$N0(master,$gate)) test]
        lappend edits(connect) "connect $gate $test [pc::enable_net_for $gate $tree]"
    }
    # the text
    set lines [list "alnasl-plan 1" "design $S(design)" "pass $pass"]
    lappend lines {*}$elemLines {*}$edits(remove) {*}$edits(cell) {*}$edits(net) {*}$edits(connect)
    set codes {}
    foreach off [lsort -index 0 [dict get $options -offs]] {
        lassign $off inst code detail
        lappend lines "off $inst $code \"$detail\""
        dict incr codes $code
    }
    lappend lines {*}$hopLines
    set flops 0
    foreach length $lengths { incr flops $length }
    lappend lines "stat scan_flops $flops" "stat chains [llength $lengths]" \
        "stat longest_chain [tcl::mathfunc::max {*}$lengths]" "stat shortest_chain [tcl::mathfunc::min {*}$lengths]" \
        "stat lockup_latches $latchCount" "stat buffers [dict get $roles buffer]" \
        "stat port_buffers [dict get $roles port]" \
        "stat hold_cells [dict get $roles hold]" [format "stat wire_um %.2f" $wire] \
        [format "stat longest_hop_um %.2f" $longest] \
        "stat worst_hold_slack_ps [expr {$worst eq {} ? {-} : [format %.1f $worst]}]"
    dict for {code count} $codes { lappend lines "stat off_$code $count" }
    return [join $lines \n]\n
}

# Predicted hold slack of a hop for the writer: the latch's figures come
# from the snapshot when it has them
proc rp_slack {driver load loadPin delay distance loadMaster} {
    global S
    if {![info exists S(arrival,$driver,CLK)] || ![info exists S(arrival,$load,CLK)]} { return 0.0 }
    set pinCap [dict get $S(lpin,$loadMaster,$loadPin) cap]
    return [pc::predicted_slack $driver $load $loadPin [expr {$delay + [pc::wire_delay $distance $pinCap]}] N0 D0 C0]
}

proc rp::full_master {name launcher} {
    global S N0
    if {[info exists S(lib,$name)]} { return $name }
    set suffix _ASAP7_75t_R
    if {$launcher ne ""} { regexp {(_ASAP7_75t_[A-Z]+)$} $N0(master,$launcher) - suffix }
    return $name$suffix
}

# Latches and buffers where alnasl-scan planner puts them (Lockup latches, Hop limit)
proc rp::expand_chain {id items auto} {
    global S N0 PC
    if {!$auto} { return $items }
    set result {}
    set last ""
    foreach item $items {
        if {[llength $item] == 1 && $item ne "latch" && $last ne ""} {
            lassign [split $PC(class,$last) /] fromDomain fromEdge
            lassign [split $PC(class,$item) /] toDomain toEdge
            if {$fromDomain ne $toDomain && $fromEdge eq $toEdge} { lappend result latch }
        }
        lappend result $item
        if {[llength $item] == 1 && $item ne "latch"} { set last $item }
    }
    # buffers on hops over the limit and after protected drivers
    set flopsOnly [lmap item $result { expr {[llength $item] == 1 && $item ne "latch" ? $item : [continue]} }]
    set expanded {}
    set count [llength $result]
    for {set k 0} {$k < $count} {incr k} {
        set item [lindex $result $k]
        lappend expanded $item
        if {[llength $item] != 1} continue
        set next [expr {$k + 1 < $count ? [lindex $result [expr {$k + 1}]] : ""}]
        if {$next eq "latch" || [llength $next] > 1} continue
        if {$item eq "latch"} {
            # a latch sits beside the flop before it and drives unloaded
            set point [pc::centre S N0 [lindex $result [expr {$k - 1}]]]
            set nextPoint [expr {$next eq "" ? [pc::port_xy S [lindex $S(spec,scan_out) $id]] : [pc::centre S N0 $next]}]
            set length [pc::distance_um S $point $nextPoint]
            set limit [pc::hop_limit 0.0 17.94 46.08 320 0.6]
            if {$length > $limit - 3.0} {
                for {set b 0} {$b < int(ceil($length / ($limit - 3.0)))} {incr b} {
                    lappend expanded [list buffer [lindex [pc::option S delay_cells] 0]]
                }
            }
            continue
        }
        set point [pc::centre S N0 $item]
        if {$next eq ""} {
            # the hop into a scan-out port ends at a buffer in the port buffer's place
            set master [full_master [lindex [pc::option S delay_cells] 0] ""]
            lassign [pc::port_place [lindex $S(spec,scan_out) $id] $master] x y
            set nextPoint [list [expr {$x + [dict get $S(lib,$master) width] / 2.0}] [expr {$y + [dict get $S(lib,$master) height] / 2.0}]]
            set pinCap [dict get $S(lpin,$master,A) cap]
        } else {
            set nextPoint [pc::centre S N0 $next]
            set pinCap [dict get $S(lpin,$N0(master,$next),SI) cap]
        }
        set length [pc::distance_um S $point $nextPoint]
        lassign $S(drive,$item,QN) load maxCap slew maxSlew
        set buffers 0
        if {![pc::hop_fits $load $slew $maxCap $maxSlew $length $pinCap]} {
            set limit [pc::hop_limit 0.0 17.94 46.08 320 0.6]
            set buffers [expr {max(1, int(ceil($length / $limit)))}]
        } elseif {[info exists PC(protected,$item)]} {
            set nearest ""
            foreach other $flopsOnly {
                if {$other eq $item || $PC(class,$other) ne $PC(class,$item)} continue
                set distance [pc::distance_um S $point [pc::centre S N0 $other]]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest ne "" && $length > $nearest + 5.0} { set buffers 1 }
        }
        for {set b 0} {$b < $buffers} {incr b} { lappend expanded [list buffer [lindex [pc::option S delay_cells] 0]] }
    }
    return $expanded
}

# Writes TEXT to PATH
proc rp::write {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    return $path
}

# The plan text with the line LINE replaced by REPLACEMENT (an empty
# replacement drops the line); rp::edit_glob takes a pattern instead
proc rp::edit {text line replacement} {
    return [edit_lines $text $replacement {$candidate eq $line}]
}

proc rp::edit_glob {text pattern replacement} {
    return [edit_lines $text $replacement {[string match $pattern $candidate]}]
}

proc rp::edit_lines {text replacement test} {
    upvar 1 line line pattern pattern
    set lines {}
    set hit 0
    foreach candidate [split [string trimright $text \n] \n] {
        if $test {
            set hit 1
            if {$replacement ne ""} { lappend lines $replacement }
            continue
        }
        lappend lines $candidate
    }
    if {!$hit} { error "no line to edit" }
    return [join $lines \n]\n
}
