# Plan properties, each check returning failures that start with its name

proc pc::load_snapshot {snapPath} {
    global S N0 D0 C0 PC
    read_snapshot $snapPath S
    netlist S N0
    drivers S N0 D0
    array unset C0
    array set C0 [constants S N0]
    prepare_snapshot
}

# Globals: S snapshot, P plan, N0 and D0 the snapshot's netlist and drivers,
# N and D the same after the plan's edits, C0 and CF the shift constants
proc pc::load {snapPath planPath} {
    global S P N0 D0 N D C0 CF
    load_snapshot $snapPath
    read_plan $planPath P
    netlist S N
    set ::applyProblems [apply_plan S P N]
    drivers S N D
    array unset CF
    array set CF [constants S N]
    prepare_plan
}

# Derived facts shared by the checks
proc pc::prepare_plan {} {
    global P PC
    array unset PC chainOf,*
    set PC(chained) {}
    foreach id $P(chains) {
        foreach elem $P(elems,$id) {
            set inst [dict get $elem inst]
            if {[dict get $elem bits] > 0} {
                lappend PC(chained) $inst
                set PC(chainOf,$inst) $id
            }
        }
    }
}

proc pc::prepare_snapshot {} {
    global S N0 D0 C0 PC
    array unset PC
    set PC(period) [expr {[info exists S(spec,shift_period)] ? $S(spec,shift_period) : 10000}]
    set PC(pass) [expr {$S(stage) eq "cts" ? 2 : 1}]
    set PC(flops) [flops S]
    foreach flop $PC(flops) { set PC(class,$flop) [class_of S N0 D0 [array get C0] $flop] }
    # protected drivers
    set worst ""
    foreach key [array names S slack,*] {
        if {$worst eq "" || $S($key) < $worst} { set worst $S($key) }
    }
    set margin [option S slack_margin_ps]
    foreach key [array names S slack,*] {
        if {$S($key) <= $worst + $margin} {
            set PC(protected,[lindex [split_key $key] 0]) 1
        }
    }
}

# slack,INST,PIN back into {INST PIN}; instance names may hold commas
proc pc::split_key {key} {
    set rest [string range $key [expr {[string first , $key] + 1}] end]
    set comma [string last , $rest]
    return [list [string range $rest 0 [expr {$comma - 1}]] [string range $rest [expr {$comma + 1}] end]]
}

# A spec name with * against an instance name; every other character is literal
proc pc::name_match {pattern name} {
    set expression ""
    foreach ch [split $pattern ""] {
        if {$ch eq "*"} {
            append expression .*
        } elseif {[string is alnum $ch] || $ch eq "_"} {
            append expression $ch
        } else {
            append expression \\$ch
        }
    }
    return [regexp "^$expression\$" $name]
}

proc pc::spec_lists {kind inst} {
    global S
    if {$kind eq "synchronizer"} {
        foreach pattern $S(spec,synchronizer) { if {[name_match $pattern $inst]} { return 1 } }
        return 0
    }
    foreach pattern [dict keys $S(spec,$kind)] { if {[name_match $pattern $inst]} { return 1 } }
    return 0
}

# The reason code a flop must get, or "" when it must be chained. Structural
# synchronizers come from the case's own list.
proc pc::expected_code {flop syncs} {
    global S N0 D0 C0 PC
    set master $N0(master,$flop)
    if {[spec_lists exclude $flop]} { return excluded }
    if {[spec_lists synchronizer $flop] || $flop in $syncs} { return synchronizer }
    if {[dict exists [dict get $S(inst,$flop) flags] dont_touch] || [spec_lists dont_touch $flop]} {
        return dont_touch
    }
    set seq $S(lseq,$master)
    if {[dict exists $seq clear] || [dict exists $seq preset] || ![is_scan_flop S $master]} {
        return no_scan_cell
    }
    set class $PC(class,$flop)
    if {![string match */rise $class] && ![string match */fall $class]} { return clock_uncontrolled }
    if {![is_clock_source [lindex [split $class /] 0]]} { return clock_uncontrolled }
    if {![info exists N0(pin,$flop,SE)] || ![info exists C0($N0(pin,$flop,SE))] ||
        $C0($N0(pin,$flop,SE)) ne "1"} {
        return shift_uncontrolled
    }
    return ""
}

proc pc::is_clock_source {port} {
    global S
    foreach clock $S(clocks) {
        if {$port in [dict get $S(clock,$clock) sources]} { return 1 }
    }
    return 0
}

# Format
proc pc::check_format {} {
    global S P PC N
    set failures {}
    foreach error $P(errors) { lappend failures "format: $error" }
    foreach problem $::applyProblems { lappend failures "format: edit: $problem" }
    if {![info exists P(version)] || $P(version) ne "1"} { lappend failures "format: no alnasl-plan 1 line" }
    if {![info exists P(design)] || $P(design) ne $S(design)} { lappend failures "format: design line" }
    if {![info exists P(pass)] || $P(pass) ne $PC(pass)} {
        lappend failures "format: pass line does not follow the snapshot stage $S(stage)"
    }
    foreach name $P(cells) {
        set role [dict get $P(cell,$name) role]
        if {$role ni {lockup hold buffer port}} { lappend failures "format: cell $name has role $role" }
        if {![string match scan_${role}_* $name]} { lappend failures "format: cell $name is not named scan_${role}_*" }
    }
    foreach net $P(newnets) {
        if {![string match scan_net_* $net]} { lappend failures "format: new net $net is not named scan_net_*" }
    }
    # off lines sorted by instance
    set offNames [lmap off $P(offs) { lindex $off 0 }]
    if {$offNames ne [lsort $offNames]} { lappend failures "format: off lines are not sorted by instance" }
    # new cells named for their chain, their output nets after them
    foreach id $P(chains) {
        set onChain {}
        foreach elem $P(elems,$id) {
            if {[info exists P(cell,[dict get $elem inst])]} { lappend onChain [dict get $elem inst] }
        }
        foreach hop [chain_hops $id] {
            lassign $hop - - load loadPin
            foreach cell [hop_cells $load $loadPin] { if {[info exists P(cell,$cell)]} { lappend onChain $cell } }
        }
        foreach cell $onChain {
            if {[regexp {^scan_port_((in|out)_([0-9]+)(_[0-9]+)?)$} $cell - suffix - chain]} {
                set output [lindex [output_pins S [dict get $P(cell,$cell) master]] 0]
                if {$chain != $id} { lappend failures "format: port buffer $cell is on chain $id" }
                if {![info exists N(pin,$cell,$output)] || $N(pin,$cell,$output) ne "scan_net_port_$suffix"} {
                    lappend failures "format: output of $cell is not on scan_net_port_$suffix"
                }
                continue
            }
            if {![regexp {^scan_(lockup|hold|buffer)_([0-9]+)_([0-9]+)$} $cell - role chain number] || $chain != $id} {
                lappend failures "format: cell $cell on chain $id is not named scan_ROLE_${id}_K"
                continue
            }
            set output [lindex [output_pins S [dict get $P(cell,$cell) master]] 0]
            set want [expr {$role eq "lockup" ? "scan_net_${chain}_$number" : "scan_net_${role}_${chain}_$number"}]
            if {![info exists N(pin,$cell,$output)] || $N(pin,$cell,$output) ne $want} {
                lappend failures "format: output of $cell is not on $want"
            }
        }
    }
    # section order: chains and elems, remove, cell, net, connect, off, hop, stat
    set rank {alnasl-plan 0 design 0 pass 0 chain 1 elem 1 remove 2 cell 3 net 4 connect 5 disconnect 5
        off 6 hop 7 stat 8}
    set last 0
    foreach line $P(lines) {
        set key [lindex [fields $line] 0]
        if {![dict exists $rank $key]} continue
        set this [dict get $rank $key]
        if {$this < $last} {
            lappend failures "format: line out of order: $line"
            break
        }
        set last $this
    }
    return $failures
}

# Every flop once, on a chain or off with one valid code
proc pc::check_coverage {{syncs {}}} {
    global S P N0 PC
    variable offCodes
    set failures {}
    array set seen {}
    foreach id $P(chains) {
        foreach elem $P(elems,$id) {
            set inst [dict get $elem inst]
            if {![info exists N0(master,$inst)] && ![info exists P(cell,$inst)]} {
                lappend failures "coverage: chain $id element $inst is not an instance"
                continue
            }
            set master [expr {[info exists N0(master,$inst)] ? $N0(master,$inst) : [dict get $P(cell,$inst) master]}]
            if {[is_flop S $master]} {
                if {[dict get $elem bits] != 1} { lappend failures "coverage: flop $inst has bits [dict get $elem bits]" }
                if {[dict get $elem in] ne "SI" || [dict get $elem out] ne "QN"} {
                    lappend failures "coverage: flop $inst uses pins [dict get $elem in] [dict get $elem out]"
                }
                lappend seen($inst) "chain $id"
            } elseif {[info exists S(lseq,$master)] && [dict get $S(lseq,$master) kind] eq "latch"} {
                if {[dict get $elem bits] != 0} { lappend failures "coverage: latch $inst has bits [dict get $elem bits]" }
                if {![string match scan_lockup_* $inst]} { lappend failures "coverage: latch $inst is not a lockup latch" }
            } else {
                lappend failures "coverage: chain $id element $inst ($master) is neither a flop nor a latch"
            }
        }
    }
    foreach off $P(offs) {
        lassign $off inst code detail
        if {$code ni $offCodes} { lappend failures "coverage: $inst has unknown code $code" }
        if {![info exists N0(master,$inst)] || ![is_flop S $N0(master,$inst)]} {
            lappend failures "coverage: off line for $inst, which is not a flop"
        }
        lappend seen($inst) "off $code"
        if {$code eq "excluded"} {
            set reasons [lmap pattern [dict keys $S(spec,exclude)] {
                expr {[name_match $pattern $inst] ? [dict get $S(spec,exclude) $pattern] : [continue]}
            }]
            if {[llength $reasons] && $detail ni $reasons} {
                lappend failures "coverage: excluded $inst has detail \"$detail\", not the owner's reason"
            }
        }
    }
    foreach flop $PC(flops) {
        if {![info exists seen($flop)]} {
            lappend failures "coverage: flop $flop is neither chained nor off"
        } elseif {[llength $seen($flop)] > 1} {
            lappend failures "coverage: flop $flop appears [llength $seen($flop)] times ([join $seen($flop) {, }])"
        }
    }
    foreach off $P(offs) { set offCode([lindex $off 0]) [lindex $off 1] }
    foreach flop $PC(flops) {
        set expected [expected_code $flop $syncs]
        if {$expected eq ""} {
            if {![info exists PC(chainOf,$flop)]} {
                set got [expr {[info exists offCode($flop)] ? $offCode($flop) : "nothing"}]
                lappend failures "coverage: chainable flop $flop is off ($got)"
            }
        } elseif {![info exists offCode($flop)] || $offCode($flop) ne $expected} {
            set got [expr {[info exists offCode($flop)] ? "off $offCode($flop)" : "chained"}]
            lappend failures "coverage: flop $flop should be off with $expected, is $got"
        }
    }
    return $failures
}

# Chains from their scan-in port to their scan-out port, element by element
proc pc::check_chains {} {
    global S P N D
    set failures {}
    set count $S(spec,chains)
    if {[llength $P(chains)] != $count} {
        lappend failures "chains: [llength $P(chains)] chains, the spec asks for $count"
    }
    foreach id $P(chains) {
        lassign $P(chain,$id) in out
        if {$in ne [lindex $S(spec,scan_in) $id] || $out ne [lindex $S(spec,scan_out) $id]} {
            lappend failures "chains: chain $id runs $in to $out, not [lindex $S(spec,scan_in) $id] to [lindex $S(spec,scan_out) $id]"
            continue
        }
        if {![llength $P(elems,$id)]} {
            lappend failures "chains: chain $id is empty"
            continue
        }
        set previous [list @ $in]
        set previousNet [expr {[info exists N(pin,@,$in)] ? $N(pin,@,$in) : ""}]
        foreach elem $P(elems,$id) {
            set inst [dict get $elem inst]
            set pin [dict get $elem in]
            set failure [trace_scan_input $id $inst $pin $previousNet $previous]
            if {$failure ne ""} { lappend failures $failure }
            set previous [list $inst [dict get $elem out]]
            set previousNet [expr {[info exists N(pin,$inst,[dict get $elem out])] ? $N(pin,$inst,[dict get $elem out]) : ""}]
            if {$previousNet eq ""} { lappend failures "chains: chain $id: $inst [dict get $elem out] is not connected" }
        }
        set failure [trace_scan_input $id @ $out $previousNet $previous]
        if {$failure ne ""} { lappend failures $failure }
    }
    # one driver per net
    foreach net [array names D] {
        if {[llength $D($net)] > 1} { lappend failures "chains: net $net has drivers [join $D($net) {, }]" }
    }
    return $failures
}

# Role of a delay cell, buffer or port buffer on a hop, whether the plan adds it or an
# earlier round left it in the snapshot; "" for anything else
proc pc::scan_cell_role {inst} {
    global P
    if {[info exists P(cell,$inst)]} {
        set role [dict get $P(cell,$inst) role]
        return [expr {$role in {hold buffer port} ? $role : ""}]
    }
    if {[string match scan_hold_* $inst]} { return hold }
    if {[string match scan_buffer_* $inst]} { return buffer }
    if {[string match scan_port_* $inst]} { return port }
    return ""
}

# From a scan input back through the plan's hold and buffer cells to the
# net that the previous element drives
proc pc::trace_scan_input {id inst pin wanted previous} {
    global S P N D
    if {![info exists N(pin,$inst,$pin)]} {
        return "chains: chain $id: $inst $pin is not connected"
    }
    set net $N(pin,$inst,$pin)
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq $wanted} { return "" }
        if {![info exists D($net)] || [llength $D($net)] != 1} break
        lassign [lindex $D($net) 0] driver driverPin
        if {[scan_cell_role $driver] eq ""} break
        set inputs [input_pins S $N(master,$driver)]
        if {[llength $inputs] != 1 || ![info exists N(pin,$driver,[lindex $inputs 0])]} break
        set net $N(pin,$driver,[lindex $inputs 0])
    }
    return "chains: chain $id: $inst $pin is on $N(pin,$inst,$pin), not on the net of [join $previous { }] ($wanted)"
}

# Classes: the plan's class of each flop is the traced one, and every chain
# holds its fall flops ahead of its rise flops
proc pc::check_classes {} {
    global P PC
    set failures {}
    foreach id $P(chains) {
        set seenRise ""
        foreach elem $P(elems,$id) {
            if {[dict get $elem bits] == 0} continue
            set inst [dict get $elem inst]
            if {![info exists PC(class,$inst)]} continue
            if {[dict get $elem class] ne $PC(class,$inst)} {
                lappend failures "classes: $inst is written as [dict get $elem class], traced as $PC(class,$inst)"
            }
            set edge [lindex [split $PC(class,$inst) /] 1]
            if {$edge eq "rise"} {
                set seenRise $inst
            } elseif {$seenRise ne ""} {
                lappend failures "classes: chain $id has fall flop $inst after rise flop $seenRise"
            }
        }
    }
    return $failures
}

# Lockup latches at class boundaries, their type, clock, data and place
proc pc::check_lockups {} {
    global S P N PC
    set failures {}
    foreach id $P(chains) {
        set last ""
        set latches {}
        foreach elem $P(elems,$id) {
            set inst [dict get $elem inst]
            if {[dict get $elem bits] == 0} {
                lappend latches $inst
                continue
            }
            if {$last ne "" && [info exists PC(class,$last)] && [info exists PC(class,$inst)]} {
                lassign [split $PC(class,$last) /] fromDomain fromEdge
                lassign [split $PC(class,$inst) /] toDomain toEdge
                set need [expr {$fromDomain ne $toDomain && $fromEdge eq $toEdge}]
                if {$need && [llength $latches] != 1} {
                    lappend failures "lockups: chain $id: $PC(class,$last) to $PC(class,$inst) ($last to $inst) has [llength $latches] latches, needs 1"
                } elseif {!$need && [llength $latches]} {
                    lappend failures "lockups: chain $id: $PC(class,$last) to $PC(class,$inst) ($last to $inst) has a latch it does not need"
                }
                if {$need && [llength $latches] == 1} {
                    lappend failures {*}[check_latch $id [lindex $latches 0] $last]
                }
            } elseif {$last eq "" && [llength $latches]} {
                lappend failures "lockups: chain $id starts with a latch"
            }
            set last $inst
            set latches {}
        }
        if {[llength $latches]} { lappend failures "lockups: chain $id ends with a latch" }
    }
    return $failures
}

proc pc::check_latch {id latch launcher} {
    global S P N
    set failures {}
    set launcherMaster $N(master,$launcher)
    set option [expr {[cell_edge S $launcherMaster] eq "rise" ? "lockup_rise" : "lockup_fall"}]
    set want [option S $option]
    set master [expr {[info exists N(master,$latch)] ? $N(master,$latch) : "?"}]
    if {[base $master] ne $want} {
        lappend failures "lockups: chain $id: latch $latch after $launcher ([base $launcherMaster]) is [base $master], should be $want"
    }
    set clockPin [clock_pin S $master]
    if {$clockPin eq "" || ![info exists N(pin,$latch,$clockPin)] ||
        $N(pin,$latch,$clockPin) ne $N(pin,$launcher,[clock_pin S $launcherMaster])} {
        lappend failures "lockups: chain $id: latch $latch is not clocked from the clock net of $launcher"
    }
    if {[info exists P(cell,$latch)]} {
        set info $P(cell,$latch)
        set width [dict get $S(lib,$launcherMaster) width]
        set latchWidth [dict get $S(lib,$master) width]
        lassign $N(loc,$launcher) x y
        set right [expr {$x + $width}]
        set left [expr {$x - $latchWidth}]
        set side [expr {$right + $latchWidth > [lindex $S(core) 2] ? $left : $right}]
        if {[dict get $info y] != $y || [dict get $info x] != $side} {
            lappend failures "lockups: chain $id: latch $latch at [dict get $info x] [dict get $info y] is not beside $launcher at $x $y"
        }
    }
    return $failures
}

# Clock gates on the clock path of chained flops pass the clock in shift
proc pc::check_gates {} {
    global S P N0 D0 N D C0 CF PC
    set failures {}
    array set done {}
    set tree [enable_nets $PC(chained)]
    foreach flop $PC(chained) {
        set trace [trace_clock S N0 D0 [array get C0] $flop [clock_pin S $N0(master,$flop)]]
        foreach gate [dict get $trace gates] {
            if {[info exists done($gate)]} continue
            set done($gate) 1
            set test [dict get $S(lseq,$N0(master,$gate)) test]
            set before [expr {[info exists N0(pin,$gate,$test)] ? $N0(pin,$gate,$test) : ""}]
            set after [expr {[info exists N(pin,$gate,$test)] ? $N(pin,$gate,$test) : ""}]
            if {$before ne "" && [info exists C0($before)] && $C0($before) eq "1"} {
                if {$after ne $before} {
                    lappend failures "gates: $gate $test was held at 1 in shift and was moved to $after"
                }
                foreach edit $P(edits) {
                    if {[lindex $edit 0] in {connect disconnect} && [lindex $edit 1] eq $gate && [lindex $edit 2] eq $test} {
                        lappend failures "gates: $gate $test was held at 1 in shift but the plan edits it"
                    }
                }
                continue
            }
            if {$after eq "" || ![is_scan_enable_net S N D $after]} {
                lappend failures "gates: $gate on the clock of $flop has $test on [expr {$after eq {} ? {nothing} : $after}], not on scan enable"
                continue
            }
            set want [enable_net_for $gate $tree]
            if {$want ne "" && $after ne $want} {
                lappend failures "gates: $gate $test is on $after, the nearest net of the scan-enable tree is $want"
            }
        }
    }
    return $failures
}

# The net of the scan-enable tree that a gate's test pin takes (alnasl-scan
# planner, Clock gates): the tree runs from the port's net through buffers;
# its nets that drive SE pins of chained flops are the candidates, or all of
# them when none does, and the port's own net only when it drives no buffer.
# The driver nearest to the gate wins, ties to the net name that sorts first.
proc pc::enable_nets {chainedFlops} {
    global S N0
    set port $S(spec,scan_enable)
    if {![info exists N0(pin,@,$port)]} { return {} }
    loads S N0 L0
    set root $N0(pin,@,$port)
    array set chained {}
    foreach flop $chainedFlops { set chained($flop) 1 }
    set queue [list $root]
    array set seen [list $root 1]
    set below {}
    set feeding {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set feeds 0
        foreach load [expr {[info exists L0($net)] ? $L0($net) : {}}] {
            lassign $load inst pin
            if {$inst eq "@"} continue
            set master $N0(master,$inst)
            if {$pin eq "SE" && [info exists chained($inst)] && [is_flop S $master]} { set feeds 1 }
            set inputs [input_pins S $master]
            set outputs [output_pins S $master]
            if {[info exists S(lseq,$master)] || [llength $inputs] != 1 || [llength $outputs] != 1 || $pin ne [lindex $inputs 0]} continue
            set info $S(lpin,$master,[lindex $outputs 0])
            if {![dict exists $info function] || [dict get $info function] ne $pin} continue
            if {![info exists N0(pin,$inst,[lindex $outputs 0])]} continue
            set next $N0(pin,$inst,[lindex $outputs 0])
            if {[info exists seen($next)]} continue
            set seen($next) 1
            lappend queue $next
            set driverOf($next) $inst
        }
        if {$net eq $root} continue
        lappend below [list $net $driverOf($net)]
        if {$feeds} { lappend feeding [list $net $driverOf($net)] }
    }
    set result [expr {[llength $feeding] ? $feeding : $below}]
    if {![llength $result]} { set result [list [list $root @]] }
    return [lsort -index 0 $result]
}

proc pc::enable_net_for {gate tree} {
    global S N0
    set best ""
    set bestDistance ""
    foreach candidate $tree {
        lassign $candidate net driver
        set point [expr {$driver eq "@" ? [port_xy S $S(spec,scan_enable)] : [centre S N0 $driver]}]
        set distance [distance_um S $point [centre S N0 $gate]]
        if {$bestDistance eq "" || $distance < $bestDistance - 1e-9} {
            set best $net
            set bestDistance $distance
        }
    }
    return $best
}

# Functional connections stay as they were. Only SI pins of chained flops,
# test pins of clock gates, scan-out ports, inputs of port buffers and removed
# cells may change.
proc pc::check_preserved {} {
    global S P N0 N PC
    set failures {}
    foreach key [array names N0 pin,*] {
        set rest [string range $key 4 end]
        set comma [string last , $rest]
        set inst [string range $rest 0 [expr {$comma - 1}]]
        set pin [string range $rest [expr {$comma + 1}] end]
        set after [expr {[info exists N($key)] ? $N($key) : ""}]
        if {$after eq $N0($key)} continue
        if {[info exists N(removed,$inst)]} continue
        if {$inst eq "@" && $pin in $S(spec,scan_out)} continue
        if {$inst ne "@"} {
            set master $N0(master,$inst)
            if {$pin eq "SI" && [info exists PC(chainOf,$inst)]} continue
            if {[string match scan_port_* $inst] && $pin in [input_pins S $master]} continue
            if {[info exists S(lseq,$master)]} {
                set seq $S(lseq,$master)
                if {[dict get $seq kind] eq "clock_gate" && $pin eq [dict get $seq test]} continue
                if {[dict get $seq kind] eq "latch" && [string match scan_lockup_* $inst]} continue
            }
        }
        lappend failures "preserved: $inst $pin moved from $N0($key) to [expr {$after eq {} ? {nothing} : $after}]"
    }
    # new pins on existing nets only from the plan's own cells and scan pins
    foreach key [array names N pin,*] {
        if {[info exists N0($key)]} continue
        set rest [string range $key 4 end]
        set comma [string last , $rest]
        set inst [string range $rest 0 [expr {$comma - 1}]]
        set pin [string range $rest [expr {$comma + 1}] end]
        if {[info exists P(cell,$inst)] || $inst eq "@"} continue
        if {$pin in {SI QN} && [info exists PC(chainOf,$inst)]} continue
        set master $N0(master,$inst)
        if {[info exists S(lseq,$master)] && [dict get $S(lseq,$master) kind] eq "clock_gate" &&
            $pin eq [dict get $S(lseq,$master) test]} continue
        lappend failures "preserved: $inst $pin was unconnected and is now on $N($key)"
    }
    return $failures
}

# Chain allocation
# Mixing groups, chains per group and the length of each chain in port order
proc pc::groups {} {
    global S PC
    set classes {}
    foreach flop $PC(chained) {
        if {[string match */* $PC(class,$flop)] && $PC(class,$flop) ni $classes} {
            lappend classes $PC(class,$flop)
        }
    }
    set classes [lsort $classes]
    foreach class $classes { set root($class) $class }
    set lines [expr {$S(spec,mix_all) ? [list $classes] : $S(spec,mix)}]
    foreach mix $lines {
        set present {}
        foreach class $mix { if {[info exists root($class)]} { lappend present $class } }
        if {![llength $present]} continue
        set target [find_root root [lindex $present 0]]
        foreach class $present { set root([find_root root $class]) $target }
    }
    set result {}
    foreach class $classes { dict lappend result [find_root root $class] $class }
    return $result
}

proc pc::find_root {arrayName class} {
    upvar 1 $arrayName root
    while {$root($class) ne $class} { set class $root($class) }
    return $class
}

proc pc::ceil_div {a b} { expr {($a + $b - 1) / $b} }

# Chains per group: one each, then each further chain to the largest
# ceil(flops / chains), ties to more flops, then to the first class name
proc pc::allocate {flopsOf chains} {
    set counts {}
    dict for {group flops} $flopsOf { dict set counts $group 1 }
    for {set left [expr {$chains - [dict size $counts]}]} {$left > 0} {incr left -1} {
        set best ""
        dict for {group flops} $flopsOf {
            set key [list [ceil_div $flops [dict get $counts $group]] $flops $group]
            if {$best eq "" || [lindex $key 0] > [lindex $best 0] ||
                ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] > [lindex $best 1]) ||
                ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] == [lindex $best 1] &&
                 [string compare [lindex $key 2] [lindex $best 2]] < 0)} {
                set best $key
            }
        }
        dict incr counts [lindex $best 2]
    }
    return $counts
}

proc pc::check_allocation {} {
    global S P PC
    set failures {}
    set groups [groups]
    set flopsOf {}
    dict for {group classes} $groups {
        set firstClass [lindex [lsort $classes] 0]
        set total 0
        foreach flop $PC(chained) { if {$PC(class,$flop) in $classes} { incr total } }
        dict set flopsOf $firstClass $total
        set classesOf($firstClass) $classes
    }
    if {[dict size $flopsOf] == 0 || [dict size $flopsOf] > $S(spec,chains)} {
        return [list "allocation: [dict size $flopsOf] groups for $S(spec,chains) chains"]
    }
    set counts [allocate $flopsOf $S(spec,chains)]
    # the group of each chain, from the classes it holds
    foreach id $P(chains) {
        set length 0
        set chainGroups {}
        foreach elem $P(elems,$id) {
            if {[dict get $elem bits] == 0} continue
            incr length
            set inst [dict get $elem inst]
            foreach {group classes} [array get classesOf] {
                if {[info exists PC(class,$inst)] && $PC(class,$inst) in $classes && $group ni $chainGroups} {
                    lappend chainGroups $group
                }
            }
        }
        set lengthOf($id) $length
        if {[llength $chainGroups] > 1} {
            lappend failures "allocation: chain $id mixes groups [join $chainGroups {, }]"
        }
        lappend chainsOf([lindex $chainGroups 0]) $id
    }
    dict for {group count} $counts {
        set have [expr {[info exists chainsOf($group)] ? [llength $chainsOf($group)] : 0}]
        if {$have != $count} {
            lappend failures "allocation: group of $classesOf($group) has $have chains, the rule gives $count"
            continue
        }
        set flops [dict get $flopsOf $group]
        set high [ceil_div $flops $count]
        set highCount [expr {$flops % $count}]
        if {$highCount == 0} { set highCount $count }
        # pass 2 takes the chains as built, which need not follow a cut
        if {$PC(pass) == 1} {
            set lengths [lmap id [cut_order $chainsOf($group) $classesOf($group)] { set lengthOf($id) }]
        } else {
            set lengths [lsort -integer -decreasing [lmap id $chainsOf($group) { set lengthOf($id) }]]
        }
        set wanted {}
        for {set i 0} {$i < $count} {incr i} { lappend wanted [expr {$i < $highCount ? $high : $flops / $count}] }
        if {$lengths ne $wanted} {
            lappend failures "allocation: group of $classesOf($group) has lengths $lengths in the order of the cut, the rule gives $wanted"
        }
    }
    # pass 2 keeps the chains as built, so the order rules below are pass 1's
    if {[llength $failures] || $PC(pass) != 1} { return $failures }
    # groups along the port edge, each on a run of neighbouring chains, and
    # within a group fall classes then rise classes, each by mean position;
    # means within 1 um count as a tie
    set portOrder [port_order $P(chains)]
    foreach id $portOrder { set rank($id) [lsearch -exact $portOrder $id] }
    dict for {group count} $counts {
        set meanOf($group) [mean_x [group_flops $classesOf($group)]]
        set ranks [lsort -integer [lmap id $chainsOf($group) { set rank($id) }]]
        set first($group) [lindex $ranks 0]
        set last($group) [lindex $ranks end]
        if {$last($group) - $first($group) + 1 != $count} {
            lappend failures "allocation: group of $classesOf($group) is on chains [port_order $chainsOf($group)], not a run of neighbours"
        }
    }
    foreach one [dict keys $counts] {
        foreach two [dict keys $counts] {
            if {$meanOf($one) < $meanOf($two) - 1.0 && $last($one) > $first($two)} {
                lappend failures [format "allocation: group of %s (mean position %.1f um) comes after group of %s (mean position %.1f um) along the edge" \
                    $classesOf($one) $meanOf($one) $classesOf($two) $meanOf($two)]
            }
        }
    }
    dict for {group count} $counts {
        set sequence {}
        foreach id [cut_order $chainsOf($group) $classesOf($group)] {
            foreach elem $P(elems,$id) {
                if {[dict get $elem bits] == 0} continue
                set class $PC(class,[dict get $elem inst])
                if {[lindex $sequence end] ne $class} { lappend sequence $class }
            }
        }
        if {[llength [lsort -unique $sequence]] != [llength $sequence]} {
            lappend failures "allocation: the classes of a group come in pieces out of order along its chains: $sequence"
            continue
        }
        for {set i 0} {$i < [llength $sequence]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $sequence]} {incr j} {
                set early [lindex $sequence $i]
                set late [lindex $sequence $j]
                if {[lindex [split $early /] 1] ne [lindex [split $late /] 1]} continue
                set earlyMean [mean_x [group_flops [list $early]]]
                set lateMean [mean_x [group_flops [list $late]]]
                if {$lateMean < $earlyMean - 1.0} {
                    lappend failures [format "allocation: class %s (mean position %.1f um) comes after %s (mean position %.1f um) along the chains" \
                        $late $lateMean $early $earlyMean]
                }
            }
        }
    }
    return $failures
}

# A group's chains in the order of the cut, which hands out port pairs by distance: by the places
# of their first and last classes in the class order (fall, then mean position, then name), the
# longer chains first among chains of one class, and then in port order
proc pc::cut_order {ids classes} {
    global P PC
    set keyed {}
    foreach class [lsort $classes] {
        lappend keyed [list [expr {[lindex [split $class /] 1] eq "fall" ? 0 : 1}] [mean_x [group_flops [list $class]]] $class]
    }
    set sequence [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
    set keyed {}
    foreach id [port_order $ids] {
        set first ""
        set last ""
        set length 0
        foreach elem $P(elems,$id) {
            if {[dict get $elem bits] == 0} continue
            incr length
            set place [lsearch -exact $sequence $PC(class,[dict get $elem inst])]
            if {$first eq ""} { set first $place }
            set last $place
        }
        lappend keyed [list $first $last [expr {-$length}] $id]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    return [lmap item $keyed { lindex $item 3 }]
}

proc pc::group_flops {classes} {
    global PC
    lmap flop $PC(chained) { expr {$PC(class,$flop) in $classes ? $flop : [continue]} }
}

# Mean position of flops along the port axis, in um
proc pc::mean_x {flops} {
    global S N
    set index [expr {[port_axis] eq "x" ? 0 : 1}]
    set total 0.0
    foreach flop $flops { set total [expr {$total + [lindex [centre S N $flop] $index]}] }
    return [expr {[llength $flops] ? $total / [llength $flops] / $S(dbu) : 0.0}]
}

# The port axis: x when most scan ports are nearest the south or north
# edge, y when nearest the west or east edge
proc pc::port_axis {} {
    global S
    lassign $S(die) x0 y0 x1 y1
    set votes {x 0 y 0}
    foreach port [concat $S(spec,scan_in) $S(spec,scan_out)] {
        if {![info exists S(port,$port)]} continue
        set x [dict get $S(port,$port) x]
        set y [dict get $S(port,$port) y]
        set across [expr {min($y - $y0, $y1 - $y)}]
        set along [expr {min($x - $x0, $x1 - $x)}]
        dict incr votes [expr {$across <= $along ? "x" : "y"}]
    }
    return [expr {[dict get $votes x] >= [dict get $votes y] ? "x" : "y"}]
}

# Chains in port order: the mean position of their ports along the axis
proc pc::port_order {ids} {
    global S P
    set axis [port_axis]
    set keyed {}
    foreach id $ids {
        lassign $P(chain,$id) in out
        lappend keyed [list [expr {([dict get $S(port,$in) $axis] + [dict get $S(port,$out) $axis]) / 2.0}] $id]
    }
    return [lmap pair [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $pair 1 }]
}

# Hops
# Each chain's hop lines follow its elements, with the length of the
# Manhattan distance between centres (the cases have no macros)
proc pc::element_point {inst pin} {
    global S N
    if {$inst eq "@"} { return [port_xy S $pin] }
    return [centre S N $inst]
}

proc pc::chain_hops {id} {
    global P
    lassign $P(chain,$id) in out
    set hops {}
    set previous [list @ $in]
    foreach elem $P(elems,$id) {
        set here [list [dict get $elem inst] [dict get $elem in]]
        lappend hops [list {*}$previous {*}$here]
        set previous [list [dict get $elem inst] [dict get $elem out]]
    }
    lappend hops [list {*}$previous @ $out]
    return $hops
}

proc pc::check_hop_lines {} {
    global S P G
    set failures {}
    array set line {}
    foreach hop $P(hops) {
        lassign $hop id driver driverPin load loadPin length slack
        set key $id,$driver,$driverPin,$load,$loadPin
        if {[info exists line($key)]} { lappend failures "hops: hop line twice: $hop" }
        set line($key) [list $length $slack]
    }
    set total 0
    foreach id $P(chains) {
        foreach hop [chain_hops $id] {
            lassign $hop driver driverPin load loadPin
            set key $id,$driver,$driverPin,$load,$loadPin
            if {![info exists line($key)]} {
                lappend failures "hops: no hop line for chain $id $driver $driverPin to $load $loadPin"
                continue
            }
            set length [lindex $line($key) 0]
            set from [element_point $driver $driverPin]
            set to [element_point $load $loadPin]
            set distance [distance_um S $from $to]
            set cells [expr {$load eq "@" ? [hop_cells_port $loadPin] : [hop_cells $load $loadPin]}]
            route_grid
            if {$G(blocks) && [box_blocked inner $from $to]} {
                # around macros or through a channel: no shorter than the grid path
                set bound [expr {max($distance, [grid_path $from $to] - 2.0 * $G(pitch) / $S(dbu))}]
                if {$length < $bound - 0.2} {
                    lappend failures [format "hops: chain %s %s to %s has length %s, the route around the macros is at least %.1f um" \
                        $id $driver $load $length $bound]
                }
            } elseif {[llength $cells] || ($G(blocks) && [box_blocked outer $from $to])} {
                if {$length < $distance - 0.15} {
                    lappend failures [format "hops: chain %s %s to %s has length %s, the centres are %.2f um apart" $id $driver $load $length $distance]
                }
            } elseif {abs($length - $distance) > 0.15} {
                lappend failures "hops: chain $id $driver to $load has length $length, the centres are [format %.2f $distance] um apart"
            }
            unset line($key)
        }
    }
    foreach key [array names line] { lappend failures "hops: hop line $key is not a hop of the chains" }
    return $failures
}

# Stat lines agree with the plan
proc pc::check_stats {} {
    global P PC
    variable offCodes
    set failures {}
    set stats $P(stats)
    set lengths {}
    set latches 0
    foreach id $P(chains) {
        set length 0
        foreach elem $P(elems,$id) {
            if {[dict get $elem bits] > 0} { incr length } else { incr latches }
        }
        lappend lengths $length
    }
    set wire 0.0
    set longestHop 0.0
    set worst ""
    foreach hop $P(hops) {
        set wire [expr {$wire + [lindex $hop 5]}]
        set longestHop [expr {max($longestHop, [lindex $hop 5])}]
        set slack [lindex $hop 6]
        if {$slack ne "-" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    set roles {lockup 0 hold 0 buffer 0 port 0}
    foreach cell $P(cells) { dict incr roles [dict get $P(cell,$cell) role] }
    set expected [dict create scan_flops [llength $PC(chained)] chains [llength $P(chains)] \
        longest_chain [tcl::mathfunc::max {*}$lengths 0] \
        shortest_chain [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] \
        lockup_latches $latches]
    dict set expected buffers [dict get $roles buffer]
    if {[dict get $roles port] || [dict exists $stats port_buffers]} { dict set expected port_buffers [dict get $roles port] }
    dict set expected hold_cells [dict get $roles hold]
    foreach code $offCodes {
        set count [llength [lsearch -all -index 1 -exact $P(offs) $code]]
        if {$count || [dict exists $stats off_$code]} { dict set expected off_$code $count }
    }
    dict for {name value} $expected {
        if {![dict exists $stats $name]} {
            lappend failures "stats: no stat $name"
        } elseif {[dict get $stats $name] != $value} {
            lappend failures "stats: $name is [dict get $stats $name], the plan gives $value"
        }
    }
    foreach {name value} {wire_um wire longest_hop_um longestHop} {
        if {![dict exists $stats $name]} {
            lappend failures "stats: no stat $name"
        } elseif {abs([dict get $stats $name] - [set $value]) > 0.05 * [llength $P(hops)] + 0.1} {
            lappend failures "stats: $name is [dict get $stats $name], the hop lines give [set $value]"
        }
    }
    if {$PC(pass) == 2 && $worst ne "" && [dict exists $stats worst_hold_slack_ps] &&
        abs([dict get $stats worst_hold_slack_ps] - $worst) > 0.6} {
        lappend failures "stats: worst_hold_slack_ps is [dict get $stats worst_hold_slack_ps], the hop lines give $worst"
    }
    return $failures
}

# Hop limit
# Slow-corner capacitance and slew of a driver that takes a hop of grid
# length LENGTH um into a pin of capacitance PINCAP, by the planner
# document's model
proc pc::hop_fits {driveLoad driveSlew maxCap maxSlew length pinCap} {
    global S
    lassign $S(wire_rc) resistance capacitance
    set routed [expr {[option S route_margin] * $length}]
    set wireCap [expr {$capacitance * $routed}]
    set load [expr {$driveLoad + $wireCap + $pinCap}]
    set slope [expr {$driveSlew / ($driveLoad + 1.3)}]
    set driverSlew [expr {$slope * ($load + 1.3)}]
    set elmore [expr {$resistance * $routed * ($wireCap / 2.0 + $pinCap) / 1000.0}]
    set wireSlew [expr {log(9.0) * $elmore}]
    set slew [expr {sqrt($driverSlew ** 2 + $wireSlew ** 2)}]
    return [expr {$load <= $maxCap && $slew <= $maxSlew}]
}

# The longest hop that fits, to 0.1 um
proc pc::hop_limit {driveLoad driveSlew maxCap maxSlew pinCap} {
    set low 0.0
    set high 2000.0
    while {$high - $low > 0.05} {
        set middle [expr {($low + $high) / 2.0}]
        if {[hop_fits $driveLoad $driveSlew $maxCap $maxSlew $middle $pinCap]} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $low
}

proc pc::pin_cap {inst pin} {
    global S N
    if {$inst eq "@"} { return 0.0 }
    set info $S(lpin,$N(master,$inst),$pin)
    return [expr {[dict exists $info cap] ? [dict get $info cap] : 0.0}]
}

# Every wire segment of a hop fits its driver: the first one the element's
# drive line, later ones (out of the plan's buffers) an unloaded x1 driver
proc pc::check_hop_limits {} {
    global S P N D PC
    set failures {}
    # pass 2 takes the present hop off the drive line first, which the
    # snapshot does not give apart, so the limit is checked in pass 1 only
    if {$PC(pass) == 2} { return $failures }
    foreach line $P(hops) { set reportedLength([lrange $line 0 4]) [lindex $line 5] }
    set PC_limit {}
    foreach id $P(chains) {
        foreach hop [chain_hops $id] {
            lassign $hop driver driverPin load loadPin
            if {$driver eq "@"} continue
            # segments from the load back to the driver through plan cells
            set points [list [element_point $load $loadPin]]
            set caps [list [pin_cap $load $loadPin]]
            set net $N(pin,$load,$loadPin)
            set buffered 0
            for {set depth 0} {$depth < 16} {incr depth} {
                if {![info exists D($net)] || [llength $D($net)] != 1} break
                lassign [lindex $D($net) 0] cell cellPin
                if {[scan_cell_role $cell] eq ""} break
                set buffered 1
                set points [linsert $points 0 [centre S N $cell]]
                set input [lindex [input_pins S $N(master,$cell)] 0]
                set caps [linsert $caps 0 [pin_cap $cell $input]]
                set net $N(pin,$cell,$input)
            }
            set points [linsert $points 0 [element_point $driver $driverPin]]
            # an unbuffered hop around macros is as long as the plan's route
            set key [list $id $driver $driverPin $load $loadPin]
            set reported [expr {[info exists reportedLength($key)] ? $reportedLength($key) : 0.0}]
            for {set k 0} {$k < [llength $points] - 1} {incr k} {
                set length [distance_um S [lindex $points $k] [lindex $points [expr {$k + 1}]]]
                if {!$buffered && [string is double -strict $reported]} { set length [expr {max($length, $reported)}] }
                set pinCap [lindex $caps $k]
                if {$k == 0 && [info exists S(drive,$driver,$driverPin)]} {
                    lassign $S(drive,$driver,$driverPin) driveLoad maxCap driveSlew maxSlew
                } else {
                    # an unloaded x1 driver: 13.8 ps per fF, 46.08 fF and 320 ps
                    lassign {0.0 46.08 17.94 320} driveLoad maxCap driveSlew maxSlew
                }
                if {![hop_fits $driveLoad $driveSlew $maxCap $maxSlew $length $pinCap]} {
                    set limit [hop_limit $driveLoad $driveSlew $maxCap $maxSlew $pinCap]
                    set what [expr {$buffered ? "segment $k of the buffered hop" : "hop"}]
                    lappend failures [format "limits: chain %s %s %s to %s: %s of %.1f um is over the limit of %.1f um" \
                        $id $driver $driverPin $load $what $length $limit]
                }
            }
        }
    }
    return $failures
}

# Plan cells of role hold or buffer between two elements of a chain
proc pc::hop_cells_port {port} {
    return [hop_cells @ $port]
}

proc pc::hop_cells {load loadPin {netlist N} {drivers D}} {
    global S P
    upvar #0 $netlist N $drivers D
    set cells {}
    if {![info exists N(pin,$load,$loadPin)]} { return {} }
    set net $N(pin,$load,$loadPin)
    for {set depth 0} {$depth < 16} {incr depth} {
        if {![info exists D($net)] || [llength $D($net)] != 1} break
        lassign [lindex $D($net) 0] cell cellPin
        if {[scan_cell_role $cell] eq ""} break
        set cells [linsert $cells 0 $cell]
        set net $N(pin,$cell,[lindex [input_pins S $N(master,$cell)] 0])
    }
    return $cells
}

# Pass 2 hold prediction
# Launch and capture offsets of an element within the shift period
proc pc::offsets {inst {netlist N} {drivers D} {consts CF}} {
    global S PC
    upvar #0 $netlist NL $drivers DL $consts CL
    set period $PC(period)
    set half [expr {$period / 2.0}]
    set master $NL(master,$inst)
    set seq $S(lseq,$master)
    if {[dict get $seq kind] eq "ff"} {
        set class [class_of S NL DL [array get CL] $inst]
        set edge [lindex [split $class /] 1]
        set offset [expr {$edge eq "fall" ? $half : 0.0}]
        return [list $offset $offset]
    }
    # a latch opens where its enable becomes true and closes half a period later
    set trace [trace_clock S NL DL [array get CL] $inst [clock_pin S $master]]
    set parity [expr {[dict exists $trace parity] ? [dict get $trace parity] : 0}]
    set negated [string match "!*" [string trim [dict get $seq enable]]]
    set opening [expr {($parity ^ $negated) ? $half : 0.0}]
    return [list $opening [expr {fmod($opening + $half, $period)}]]
}

# Predicted hold slack (alnasl-scan planner, Hold prediction), with the
# given delay on the hop
proc pc::predicted_slack {driver load loadPin delay {netlist N} {drivers D} {consts CF}} {
    global S PC
    upvar #0 $netlist NL
    set period $PC(period)
    set launch [lindex [offsets $driver $netlist $drivers $consts] 0]
    set capture [lindex [offsets $load $netlist $drivers $consts] 1]
    while {$capture > $launch} { set capture [expr {$capture - $period}] }
    while {$capture + $period <= $launch} { set capture [expr {$capture + $period}] }
    set arrivalDriver [lindex $S(arrival,$driver,[clock_pin S $NL(master,$driver)]) 0]
    set arrivalLoad [lindex $S(arrival,$load,[clock_pin S $NL(master,$load)]) 0]
    set clk2q [lindex $S(clk2q,$driver) 0]
    set hold $S(hold,$load,$loadPin)
    return [expr {($launch + $arrivalDriver + $clk2q + $delay) - ($capture + $arrivalLoad + $hold)}]
}

# Elmore delay of a hop's wire in ps, the load pin at its end
proc pc::wire_delay {length pinCap} {
    global S
    lassign $S(wire_rc) resistance capacitance
    set routed [expr {[option S route_margin] * $length}]
    return [expr {$resistance * $routed * ($capacitance * $routed / 2.0 + $pinCap) / 1000.0}]
}

# Every flop-to-element hop of a pass 2 plan carries the predicted slack of
# the formula, within a few ps for the wire model
proc pc::check_hold_prediction {{tolerance 3.0}} {
    global S P N PC
    set failures {}
    if {$PC(pass) != 2} { return $failures }
    foreach hop $P(hops) {
        lassign $hop id driver driverPin load loadPin length slack
        if {$driver eq "@" || $load eq "@"} continue
        if {![info exists S(arrival,$driver,[clock_pin S $N(master,$driver)])]} continue
        if {![info exists S(arrival,$load,[clock_pin S $N(master,$load)])]} continue
        set delay 0.0
        foreach cell [hop_cells $load $loadPin] {
            set delay [expr {$delay + [lindex $S(ldelay,$N(master,$cell)) 1]}]
        }
        set delay [expr {$delay + [wire_delay $length [pin_cap $load $loadPin]]}]
        set expected [predicted_slack $driver $load $loadPin $delay]
        if {$slack eq "-" || abs($slack - $expected) > $tolerance} {
            lappend failures [format "hold: chain %s %s to %s predicts %s ps, the formula gives %.1f ps" \
                $id $driver $load $slack $expected]
        }
    }
    return $failures
}

# Every check that holds for any plan
proc pc::check_all {{syncs {}}} {
    set failures {}
    lappend failures {*}[check_format]
    lappend failures {*}[check_coverage $syncs]
    lappend failures {*}[check_chains]
    lappend failures {*}[check_classes]
    lappend failures {*}[check_lockups]
    lappend failures {*}[check_gates]
    lappend failures {*}[check_preserved]
    lappend failures {*}[check_allocation]
    lappend failures {*}[check_hop_lines]
    lappend failures {*}[check_hop_limits]
    lappend failures {*}[check_protected]
    lappend failures {*}[check_buffers]
    lappend failures {*}[check_port_buffers]
    lappend failures {*}[check_hold_cells]
    lappend failures {*}[check_stats]
    lappend failures {*}[check_hold_prediction]
    return $failures
}

# The checks of any plan that do not model measured slack
proc pc::check_unmeasured {} {
    set failures {}
    foreach check {check_format check_coverage check_chains check_classes check_lockups check_gates
                   check_preserved check_allocation check_hop_lines check_hop_limits check_protected
                   check_buffers check_port_buffers check_stats} {
        lappend failures {*}[$check]
    }
    return $failures
}

# The checks' snapshot reader knows no measured lines, so it reads a copy of
# a snapshot without them
proc pc::without_measured {path} {
    set handle [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^measured(_port)? }]
    close $handle
    return [rp::write [file join $t::work [file rootname [file tail $path]].checked.snap] [join $lines \n]]
}

# Protected drivers take a hop at most 5 um longer than the distance to the
# nearest other flop of their piece, or get a buffer
proc pc::check_protected {} {
    global S P N PC
    set failures {}
    if {$PC(pass) == 2} { return [check_protected_moves] }
    foreach id $P(chains) {
        set elems $P(elems,$id)
        set count [llength $elems]
        for {set k 0} {$k < $count} {incr k} {
            set elem [lindex $elems $k]
            set inst [dict get $elem inst]
            if {![info exists PC(protected,$inst)] || [dict get $elem bits] == 0} continue
            # the piece: neighbouring flops of the same class
            set class [dict get $elem class]
            set nearest ""
            foreach direction {-1 1} {
                for {set j [expr {$k + $direction}]} {$j >= 0 && $j < $count} {incr j $direction} {
                    set other [lindex $elems $j]
                    if {[dict get $other bits] == 0 || [dict get $other class] ne $class} break
                    set distance [distance_um S [centre S N $inst] [centre S N [dict get $other inst]]]
                    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                }
            }
            if {$nearest eq ""} continue
            if {$k + 1 < $count} {
                set next [lindex $elems [expr {$k + 1}]]
                set load [dict get $next inst]
                set loadPin [dict get $next in]
            } else {
                set load @
                set loadPin [lindex $P(chain,$id) 1]
            }
            set hop [distance_um S [centre S N $inst] [element_point $load $loadPin]]
            set cells [lmap cell [hop_cells $load $loadPin] { expr {[scan_cell_role $cell] eq "port" ? [continue] : $cell} }]
            if {$hop > $nearest + 5.1 && ![llength $cells]} {
                lappend failures [format "protected: %s (slack %s) takes a %.1f um hop, its nearest piece neighbour is %.1f um away, and has no buffer" \
                    $inst $S(slack,$inst,QN) $hop $nearest]
            }
        }
    }
    return $failures
}

# Buffers are the first delay cell, the first one next to its driver
proc pc::check_buffers {} {
    global S P N PC
    set failures {}
    set first [lindex [option S delay_cells] 0]
    foreach id $P(chains) {
        foreach hop [chain_hops $id] {
            lassign $hop driver driverPin load loadPin
            set cells [hop_cells $load $loadPin]
            set buffers [lmap cell $cells { expr {[scan_cell_role $cell] eq "buffer" ? $cell : [continue]} }]
            if {![llength $buffers]} continue
            foreach cell $buffers {
                if {[base $N(master,$cell)] ne $first} {
                    lappend failures "buffers: $cell is [base $N(master,$cell)], not the first delay cell $first"
                }
            }
            if {$driver ne "@" && [lindex $cells 0] eq [lindex $buffers 0]} {
                set distance [distance_um S [centre S N $driver] [centre S N [lindex $buffers 0]]]
                if {$distance > 5.0} {
                    lappend failures [format "buffers: %s is %.1f um from its driver %s" [lindex $buffers 0] $distance $driver]
                }
            }
        }
    }
    return $failures
}

# Port buffers (alnasl-scan planner, Port buffers). Pass 1 puts one between
# each scan-in port and its first element, and one between the last element
# and its scan-out port when no other cell is on that hop. Pass 2 keeps every
# port buffer of the chains as built next to its port and adds one only where
# a chain's end element changed and the port would meet it directly.
proc pc::check_port_buffers {} {
    global S P N N0 D0 PC
    set failures {}
    set first [lindex [option S delay_cells] 0]
    foreach id $P(chains) {
        lassign $P(chain,$id) in out
        set elems $P(elems,$id)
        if {![llength $elems]} continue
        set head [lindex $elems 0]
        set tail [lindex $elems end]
        set built [expr {$PC(pass) == 2 && [info exists S(elems,$id)] ? $S(elems,$id) : {}}]
        foreach side {in out} {
            if {$side eq "in"} {
                set port $in
                set cells [hop_cells [dict get $head inst] [dict get $head in]]
                set next [lindex $cells 0]
                set end [dict get $head inst]
                set builtEnd [lindex $built 0 0]
                set builtCells [expr {[llength $built] ? [hop_cells $builtEnd [lindex $built 0 1] N0 D0] : {}}]
                set builtNext [lindex $builtCells 0]
            } else {
                set port $out
                set cells [hop_cells_port $out]
                set next [lindex $cells end]
                set end [dict get $tail inst]
                set builtEnd [lindex $built end 0]
                set builtCells [expr {[llength $built] ? [hop_cells @ $out N0 D0] : {}}]
                set builtNext [lindex $builtCells end]
            }
            set ports [lmap cell $cells { expr {[scan_cell_role $cell] eq "port" ? $cell : [continue]} }]
            set others [lmap cell $cells { expr {[scan_cell_role $cell] eq "port" ? [continue] : $cell} }]
            if {[llength $ports] > 1} {
                lappend failures "ports: $port has [llength $ports] port buffers ([join $ports { }])"
            }
            if {[llength $ports] && [lindex $ports 0] ne $next} {
                lappend failures "ports: $port meets $next, not its port buffer [lindex $ports 0]"
            }
            set oldBuffer [expr {[string match scan_port_* $builtNext] ? $builtNext : ""}]
            if {$PC(pass) == 1} {
                set want [expr {$side eq "in" || ![llength $others]}]
            } elseif {$oldBuffer ne ""} {
                if {$next ne $oldBuffer} {
                    lappend failures "ports: $port meets [expr {$next eq {} ? $end : $next}], not its port buffer $oldBuffer as built"
                }
                continue
            } else {
                set want [expr {$end ne $builtEnd && ![llength $others]}]
            }
            if {$want && ![llength $ports]} {
                lappend failures "ports: $port meets [expr {$next eq {} ? $end : $next}] without a port buffer"
                continue
            }
            if {!$want && [llength $ports]} {
                lappend failures "ports: $port has port buffer [lindex $ports 0] where the rule puts none"
                continue
            }
            if {![llength $ports] || ![info exists P(cell,[lindex $ports 0])]} continue
            set cell [lindex $ports 0]
            if {![string match scan_port_${side}_${id}* $cell]} {
                lappend failures "ports: the port buffer of $port is named $cell, not scan_port_${side}_$id"
            }
            set master $N(master,$cell)
            if {[base $master] ne $first} {
                lappend failures "ports: $cell is [base $master], not the first delay cell $first"
            }
            lassign [port_place $port $master] x y
            if {$N(loc,$cell) ne [list $x $y]} {
                lappend failures "ports: $cell is at [join $N(loc,$cell) { }], the rule puts it at $x $y beside $port"
            }
        }
    }
    return $failures
}

# Lower left corner of a port buffer: the pin centre less half the cell,
# inside the core, rounded down onto the row and site grid
proc pc::port_place {port master} {
    global S
    lassign $S(core) x0 y0 x1 y1
    lassign $S(row) rowHeight siteWidth
    set width [dict get $S(lib,$master) width]
    set height [dict get $S(lib,$master) height]
    lassign [port_xy S $port] px py
    set x [expr {min(max($px - $width / 2, $x0), max($x0, $x1 - $width))}]
    set y [expr {min(max($py - $height / 2, $y0), max($y0, $y1 - $height))}]
    return [list [expr {$x0 + ($x - $x0) / $siteWidth * $siteWidth}] [expr {$y0 + ($y - $y0) / $rowHeight * $rowHeight}]]
}

# Delay cells for the hold deficit (alnasl-scan planner, Delay cells)
proc pc::delay_choice {deficit} {
    global S
    set cells {}
    foreach name [option S delay_cells] {
        foreach master [array names S ldelay,*] {
            if {[base [string range $master 7 end]] eq $name} {
                lappend cells [list $name [lindex $S($master) 1]]
                break
            }
        }
    }
    set cells [lsort -real -index 1 $cells]
    if {$deficit <= 0} { return {} }
    foreach cell $cells {
        if {[lindex $cell 1] >= $deficit} { return [list [lindex $cell 0]] }
    }
    lassign [lindex $cells end] longest longestDelay
    set result {}
    set rest $deficit
    while {$rest > $longestDelay && [llength $result] < 7} {
        lappend result $longest
        set rest [expr {$rest - $longestDelay}]
    }
    foreach cell $cells {
        if {[lindex $cell 1] >= $rest} {
            lappend result [lindex $cell 0]
            break
        }
    }
    return [lsort $result]
}

proc pc::check_hold_cells {} {
    global S P N PC
    set failures {}
    set target [option S hold_target_ps]
    foreach id $P(chains) {
        foreach hop [chain_hops $id] {
            lassign $hop driver driverPin load loadPin
            set cells [expr {$load eq "@" ? [hop_cells_port $loadPin] : [hop_cells $load $loadPin]}]
            set holds [lmap cell $cells { expr {[scan_cell_role $cell] eq "hold" ? $cell : [continue]} }]
            if {$PC(pass) == 1 || $driver eq "@" || $load eq "@"} {
                # a port with a timing line is predicted like an element, and its own check covers it
                if {$PC(pass) == 2 && (($driver eq "@" && [info exists S(port_arrival,$driverPin)])
                                       || ($load eq "@" && [info exists S(port_required,$loadPin)]))} continue
                if {[llength $holds]} { lappend failures "holdcells: chain $id $driver to $load has delay cells [join $holds { }] where no hold is predicted" }
                continue
            }
            set length [distance_um S [element_point $driver $driverPin] [element_point $load $loadPin]]
            set bare [predicted_slack $driver $load $loadPin [wire_delay $length [pin_cap $load $loadPin]]]
            set deficit [expr {$target - $bare}]
            set got [lsort [lmap cell $holds { base $N(master,$cell) }]]
            set choices [list [delay_choice $deficit] [delay_choice [expr {$deficit - 2}]] [delay_choice [expr {$deficit + 2}]]]
            if {$got ni $choices && $deficit <= 0} {
                lappend failures [format "holdcells: chain %s %s to %s has %.1f ps over the target and still has {%s}" \
                    $id $driver $load [expr {-$deficit}] [join $got { }]]
            } elseif {$got ni $choices} {
                lappend failures [format "holdcells: chain %s %s to %s is %.1f ps short of the target and has {%s}, the rule gives {%s}" \
                    $id $driver $load $deficit [join $got { }] [join [lindex $choices 0] { }]]
            }
            # next to the capturing element, or to the driver when it is protected:
            # every cell within 5 um of it, and the cell at its end nearer to it
            # than to the other end of the hop
            if {![llength $holds]} continue
            set protected [info exists PC(protected,$driver)]
            set near [expr {$protected ? $driver : $load}]
            set other [expr {$protected ? $load : $driver}]
            foreach cell $holds {
                set distance [distance_um S [centre S N $cell] [centre S N $near]]
                if {$distance > 5.0} {
                    lappend failures [format "holdcells: %s is %.1f um from %s, not next to it" $cell $distance $near]
                }
            }
            set end [expr {$protected ? [lindex $holds 0] : [lindex $holds end]}]
            set distance [distance_um S [centre S N $end] [centre S N $near]]
            set otherDistance [distance_um S [centre S N $end] [centre S N $other]]
            if {$distance > $otherDistance} {
                lappend failures [format "holdcells: %s is %.1f um from %s and %.1f um from %s, not next to %s" \
                    $end $distance $near $otherDistance $other $near]
            }
        }
    }
    return $failures
}

# Pass 2: no move lengthens the hop of a protected driver
proc pc::check_protected_moves {} {
    global S P N0 N PC
    set failures {}
    foreach id $S(chains) {
        set elems $S(elems,$id)
        for {set k 0} {$k < [llength $elems]} {incr k} {
            set inst [lindex $elems $k 0]
            if {![info exists PC(protected,$inst)]} continue
            set next [lindex $elems [expr {$k + 1}]]
            set before [expr {$next eq "" ? [port_xy S [lindex $S(chain,$id) 1]] : [centre S N0 [lindex $next 0]]}]
            set old [distance_um S [centre S N0 $inst] $before]
            set new ""
            foreach planId $P(chains) {
                set planElems $P(elems,$planId)
                set at [lsearch -exact [lmap e $planElems { dict get $e inst }] $inst]
                if {$at < 0} continue
                set after [lindex $planElems [expr {$at + 1}]]
                set point [expr {$after eq "" ? [port_xy S [lindex $P(chain,$planId) 1]] : [centre S N [dict get $after inst]]}]
                set new [distance_um S [centre S N $inst] $point]
            }
            if {$new ne "" && $new > $old + 0.1} {
                lappend failures [format "protected: pass 2 lengthens the hop of protected %s from %.1f to %.1f um" $inst $old $new]
            }
        }
    }
    return $failures
}

# Route grid
# The coarse grid of alnasl-scan planner, Hop cost: pitch the larger of
# 1 um and the longer core side over 128, blocks grown by their halos as
# obstacles, and channel cells where the free run between two obstacles is
# narrower than channel_min_um. Two rasters are kept: "inner" marks a cell
# only when the obstacle covers all of it (for lower bounds), "outer" when
# it touches it (to decide where the Manhattan distance must hold exactly).
proc pc::route_grid {} {
    global S G
    if {[info exists G(path)] && $G(path) eq $S(path)} return
    array unset G
    set G(path) $S(path)
    lassign $S(core) x0 y0 x1 y1
    set dbu $S(dbu)
    set pitch [expr {max(1.0, max($x1 - $x0, $y1 - $y0) / double($dbu) / 128.0) * $dbu}]
    set G(pitch) $pitch
    set G(x0) $x0
    set G(y0) $y0
    set G(cols) [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set G(rows) [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set G(blocks) 0
    foreach inst $S(insts) {
        set info $S(inst,$inst)
        set master [dict get $info master]
        if {![info exists S(lib,$master)] || [dict get $S(lib,$master) class] ne "block"} continue
        incr G(blocks)
        set halo {0 0 0 0}
        if {[dict exists [dict get $info flags] halo]} { set halo [split [dict get [dict get $info flags] halo] ,] }
        lassign $halo left bottom right top
        set rx0 [expr {[dict get $info x] - $left}]
        set ry0 [expr {[dict get $info y] - $bottom}]
        set rx1 [expr {[dict get $info x] + [dict get $S(lib,$master) width] + $right}]
        set ry1 [expr {[dict get $info y] + [dict get $S(lib,$master) height] + $top}]
        for {set c 0} {$c < $G(cols)} {incr c} {
            set cx0 [expr {$x0 + $c * $pitch}]
            set cx1 [expr {$cx0 + $pitch}]
            if {$cx1 <= $rx0 || $cx0 >= $rx1} continue
            for {set r 0} {$r < $G(rows)} {incr r} {
                set cy0 [expr {$y0 + $r * $pitch}]
                set cy1 [expr {$cy0 + $pitch}]
                if {$cy1 <= $ry0 || $cy0 >= $ry1} continue
                set G(outer,obstacle,$c,$r) 1
                if {$cx0 >= $rx0 && $cx1 <= $rx1 && $cy0 >= $ry0 && $cy1 <= $ry1} { set G(inner,obstacle,$c,$r) 1 }
            }
        }
    }
    if {!$G(blocks)} return
    set limit [expr {[option S channel_min_um] * $dbu}]
    foreach raster {inner outer} {
        # free runs along rows and columns bounded by obstacles at both ends
        foreach {outerCount innerCount key} [list $G(rows) $G(cols) row $G(cols) $G(rows) column] {
            for {set a 0} {$a < $outerCount} {incr a} {
                set start -1
                set bounded 0
                for {set b 0} {$b <= $innerCount} {incr b} {
                    set cell [expr {$key eq "row" ? "$b,$a" : "$a,$b"}]
                    set blocked [expr {$b == $innerCount || [info exists G($raster,obstacle,$cell)]}]
                    if {!$blocked} {
                        if {$start < 0} {
                            set start $b
                            set bounded [expr {$b > 0}]
                        }
                        continue
                    }
                    if {$start >= 0 && $bounded && $b < $innerCount && ($b - $start) * $pitch < $limit} {
                        for {set k $start} {$k < $b} {incr k} {
                            set G($raster,channel,[expr {$key eq "row" ? "$k,$a" : "$a,$k"}]) 1
                        }
                    }
                    set start -1
                }
            }
        }
    }
}

proc pc::grid_cell {point} {
    global G
    set c [expr {min($G(cols) - 1, max(0, int(floor(([lindex $point 0] - $G(x0)) / $G(pitch)))))}]
    set r [expr {min($G(rows) - 1, max(0, int(floor(([lindex $point 1] - $G(y0)) / $G(pitch)))))}]
    return [list $c $r]
}

# Does the bounding box of a hop hold an obstacle or channel cell
proc pc::box_blocked {raster a b} {
    global G
    lassign [grid_cell $a] ca ra
    lassign [grid_cell $b] cb rb
    for {set c [expr {min($ca, $cb)}]} {$c <= max($ca, $cb)} {incr c} {
        for {set r [expr {min($ra, $rb)}]} {$r <= max($ra, $rb)} {incr r} {
            if {[info exists G($raster,obstacle,$c,$r)] || [info exists G($raster,channel,$c,$r)]} { return 1 }
        }
    }
    return 0
}

# Shortest grid path in um between two points around the inner obstacles,
# with the channel penalty, by Dijkstra over a bucket queue in 0.01 um
proc pc::grid_path {a b} {
    global S G
    set step [expr {int(round($G(pitch) / $S(dbu) * 100))}]
    set penalty [expr {int(round([option S channel_penalty_um] * 100))}]
    lassign [grid_cell $a] c r
    set target [grid_cell $b]
    array set cost [list $c,$r 0]
    array set bucket [list 0 [list [list $c $r]]]
    set current 0
    set top 0
    while {$current <= $top} {
        if {![info exists bucket($current)]} { incr current; continue }
        set cells $bucket($current)
        unset bucket($current)
        foreach cell $cells {
            lassign $cell c r
            if {$cost($c,$r) < $current} continue
            if {$cell eq $target} { return [expr {$current / 100.0}] }
            set here [info exists G(inner,channel,$c,$r)]
            foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
                set nc [expr {$c + $dc}]
                set nr [expr {$r + $dr}]
                if {$nc < 0 || $nr < 0 || $nc >= $G(cols) || $nr >= $G(rows)} continue
                if {[info exists G(inner,obstacle,$nc,$nr)] && [list $nc $nr] ne $target} continue
                set next [expr {$current + $step}]
                if {!$here && [info exists G(inner,channel,$nc,$nr)]} { incr next $penalty }
                if {[info exists cost($nc,$nr)] && $cost($nc,$nr) <= $next} continue
                set cost($nc,$nr) $next
                lappend bucket($next) [list $nc $nr]
                set top [expr {max($top, $next)}]
            }
        }
        incr current
    }
    return 1e9
}
