# Snapshot and plan readers, and the plan properties checked by the planner tests

namespace eval pc {
    variable snapKeys {
        alnasl-snapshot design stage dbu die core row wire_rc
        libcell lpin lseq ldelay port inst net
        clock async_clocks async_input spec
        slack drive arrival clk2q hold setup port_arrival port_required chain elem
    }
    variable planKeys {
        alnasl-plan design pass chain elem cell net connect disconnect remove off hop stat
    }
    variable offCodes {synchronizer dont_touch no_scan_cell clock_uncontrolled shift_uncontrolled excluded}
    variable defaultOptions {
        channel_min_um 10 channel_penalty_um 30 route_margin 1.2 slack_margin_ps 20
        hold_target_ps 20 lockup_rise DLLx1 lockup_fall DHLx1
        delay_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    }
}

# Line splitting
# Fields are separated by single spaces; a quoted part may hold spaces.
proc pc::fields {line} {
    set out {}
    set field ""
    set quoted 0
    set started 0
    foreach ch [split $line ""] {
        if {$ch eq "\"" } {
            set quoted [expr {!$quoted}]
            append field $ch
            set started 1
        } elseif {$ch eq " " && !$quoted} {
            if {$started} { lappend out $field }
            set field ""
            set started 0
        } else {
            append field $ch
            set started 1
        }
    }
    if {$quoted} { error "unbalanced quote" }
    if {$started} { lappend out $field }
    return $out
}

proc pc::unquote {text} {
    if {[string index $text 0] eq "\"" && [string index $text end] eq "\""} {
        return [string range $text 1 end-1]
    }
    return $text
}

# key=value fields of a line into a dict
proc pc::attrs {fieldList} {
    set result {}
    foreach field $fieldList {
        set eq [string first = $field]
        if {$eq > 0} {
            dict set result [string range $field 0 [expr {$eq - 1}]] \
                [unquote [string range $field [expr {$eq + 1}] end]]
        } else {
            dict set result $field 1
        }
    }
    return $result
}

proc pc::need {fieldList count where} {
    if {[llength $fieldList] < $count} {
        error "$where: expected at least $count fields in \"[join $fieldList { }]\""
    }
}

# Snapshot reader
# Fills the array named by arrayName. Unknown keywords are an error, so a typo
# in a case is caught here rather than read as a planner fault.
proc pc::read_snapshot {path arrayName} {
    variable snapKeys
    upvar 1 $arrayName S
    array unset S
    set S(path) $path
    set S(masters) {}
    set S(ports) {}
    set S(insts) {}
    set S(nets) {}
    set S(clocks) {}
    set S(async_clocks) {}
    set S(async_inputs) {}
    set S(spec,scan_in) {}
    set S(spec,scan_out) {}
    set S(spec,case) {}
    set S(spec,mix) {}
    set S(spec,mix_all) 0
    set S(spec,exclude) {}
    set S(spec,dont_touch) {}
    set S(spec,synchronizer) {}
    set S(spec,options) {}
    set S(chains) {}
    set handle [open $path r]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set f [fields $line]
        set key [lindex $f 0]
        set where "$path:$number"
        if {$key ni $snapKeys} { close $handle; error "$where: unknown keyword $key" }
        switch -- $key {
            alnasl-snapshot { need $f 2 $where; set S(version) [lindex $f 1] }
            design { need $f 2 $where; set S(design) [lindex $f 1] }
            stage { need $f 2 $where; set S(stage) [lindex $f 1] }
            dbu { need $f 2 $where; set S(dbu) [lindex $f 1] }
            die { need $f 5 $where; set S(die) [lrange $f 1 4] }
            core { need $f 5 $where; set S(core) [lrange $f 1 4] }
            row { need $f 3 $where; set S(row) [lrange $f 1 2] }
            wire_rc { need $f 3 $where; set S(wire_rc) [lrange $f 1 2] }
            libcell {
                need $f 6 $where
                lassign $f - master area width height class
                set S(lib,$master) [dict create area $area width $width height $height class $class]
                lappend S(masters) $master
                set S(lpins,$master) {}
            }
            lpin {
                need $f 4 $where
                lassign $f - master pin dir
                set info [dict create dir $dir clock 0]
                dict for {k v} [attrs [lrange $f 4 end]] { dict set info $k $v }
                set S(lpin,$master,$pin) $info
                lappend S(lpins,$master) $pin
            }
            lseq {
                need $f 3 $where
                lassign $f - master kind
                set S(lseq,$master) [dict merge [dict create kind $kind] [attrs [lrange $f 3 end]]]
            }
            ldelay {
                need $f 5 $where
                lassign $f - master slow fast cap
                set S(ldelay,$master) [list $slow $fast $cap]
            }
            port {
                need $f 6 $where
                lassign $f - name dir x y net
                set S(port,$name) [dict create dir $dir x $x y $y net $net]
                lappend S(ports) $name
            }
            inst {
                need $f 7 $where
                lassign $f - name master x y orient status
                set S(inst,$name) [dict create master $master x $x y $y orient $orient \
                    status $status flags [attrs [lrange $f 7 end]]]
                lappend S(insts) $name
            }
            net {
                need $f 3 $where
                set name [lindex $f 1]
                set members [lrange $f 3 end]
                if {[llength $members] % 2} { close $handle; error "$where: odd pin list on net $name" }
                set S(net,$name) [dict create type [lindex $f 2] members $members]
                lappend S(nets) $name
            }
            clock {
                need $f 4 $where
                set S(clock,[lindex $f 1]) [dict create period [lindex $f 2] sources [lrange $f 3 end]]
                lappend S(clocks) [lindex $f 1]
            }
            async_clocks { need $f 3 $where; lappend S(async_clocks) [lrange $f 1 end] }
            async_input { need $f 2 $where; lappend S(async_inputs) {*}[lrange $f 1 end] }
            spec { read_spec_line S $f $where }
            slack { need $f 4 $where; set S(slack,[lindex $f 1],[lindex $f 2]) [lindex $f 3] }
            drive { need $f 7 $where; set S(drive,[lindex $f 1],[lindex $f 2]) [lrange $f 3 6] }
            arrival { need $f 5 $where; set S(arrival,[lindex $f 1],[lindex $f 2]) [lrange $f 3 4] }
            clk2q { need $f 4 $where; set S(clk2q,[lindex $f 1]) [lrange $f 2 3] }
            hold { need $f 4 $where; set S(hold,[lindex $f 1],[lindex $f 2]) [lindex $f 3] }
            setup { need $f 4 $where; set S(setup,[lindex $f 1],[lindex $f 2]) [lindex $f 3] }
            port_arrival - port_required { need $f 5 $where; set S($key,[lindex $f 1]) [lrange $f 2 4] }
            chain {
                need $f 4 $where
                set S(chain,[lindex $f 1]) [lrange $f 2 3]
                lappend S(chains) [lindex $f 1]
                set S(elems,[lindex $f 1]) {}
            }
            elem {
                need $f 6 $where
                lappend S(elems,[lindex $f 1]) [lrange $f 2 5]
            }
        }
    }
    close $handle
    build_pin_map S
    return
}

proc pc::read_spec_line {arrayName f where} {
    upvar 1 $arrayName S
    need $f 2 $where
    set what [lindex $f 1]
    switch -- $what {
        chains { need $f 3 $where; set S(spec,chains) [lindex $f 2] }
        scan_in { set S(spec,scan_in) [lrange $f 2 end] }
        scan_out { set S(spec,scan_out) [lrange $f 2 end] }
        scan_enable { need $f 3 $where; set S(spec,scan_enable) [lindex $f 2] }
        test_mode { need $f 3 $where; set S(spec,test_mode) [lindex $f 2] }
        case { need $f 4 $where; lappend S(spec,case) [lindex $f 2] [lindex $f 3] }
        shift_period { need $f 3 $where; set S(spec,shift_period) [lindex $f 2] }
        mix { need $f 4 $where; lappend S(spec,mix) [lrange $f 3 end] }
        mix_all { set S(spec,mix_all) 1 }
        exclude { need $f 4 $where; dict set S(spec,exclude) [lindex $f 2] [unquote [lindex $f 3]] }
        dont_touch { need $f 4 $where; dict set S(spec,dont_touch) [lindex $f 2] [unquote [lindex $f 3]] }
        synchronizer { need $f 3 $where; lappend S(spec,synchronizer) [lindex $f 2] }
        option { need $f 4 $where; dict set S(spec,options) [lindex $f 2] [lrange $f 3 end] }
        default { error "$where: unknown spec line $what" }
    }
}

proc pc::build_pin_map {arrayName} {
    upvar 1 $arrayName S
    foreach net $S(nets) {
        foreach {inst pin} [dict get $S(net,$net) members] {
            if {$inst eq "-"} continue
            set S(pin,$inst,$pin) $net
        }
    }
}

proc pc::option {arrayName name} {
    variable defaultOptions
    upvar 1 $arrayName S
    if {[dict exists $S(spec,options) $name]} {
        set value [dict get $S(spec,options) $name]
        if {[llength $value] == 1} { return [lindex $value 0] }
        return $value
    }
    return [dict get $defaultOptions $name]
}

# Plan reader
# Collects the lines by kind and keeps the edit lines in file order.
proc pc::read_plan {path arrayName} {
    variable planKeys
    upvar 1 $arrayName P
    array unset P
    set P(path) $path
    set P(errors) {}
    set P(chains) {}
    set P(cells) {}
    set P(newnets) {}
    set P(edits) {}
    set P(offs) {}
    set P(hops) {}
    set P(stats) {}
    set P(lines) {}
    set handle [open $path r]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[catch {fields $line} f]} {
            lappend P(errors) "line $number: $f"
            continue
        }
        lappend P(lines) $line
        set key [lindex $f 0]
        set counts {alnasl-plan 2 design 2 pass 2 chain 4 elem 7 cell 6 net 2
            connect 4 disconnect 3 remove 2 off 4 hop 8 stat 3}
        if {$key ni $planKeys} {
            lappend P(errors) "line $number: unknown keyword $key"
            continue
        }
        if {[llength $f] < [dict get $counts $key]} {
            lappend P(errors) "line $number: missing field in \"$line\""
            continue
        }
        switch -- $key {
            alnasl-plan { set P(version) [lindex $f 1] }
            design { set P(design) [lindex $f 1] }
            pass { set P(pass) [lindex $f 1] }
            chain {
                set id [lindex $f 1]
                if {[info exists P(chain,$id)]} { lappend P(errors) "line $number: chain $id twice" }
                set P(chain,$id) [lrange $f 2 3]
                lappend P(chains) $id
                if {![info exists P(elems,$id)]} { set P(elems,$id) {} }
            }
            elem {
                set id [lindex $f 1]
                lappend P(elems,$id) [dict create inst [lindex $f 2] in [lindex $f 3] \
                    out [lindex $f 4] bits [lindex $f 5] class [lindex $f 6]]
            }
            cell {
                lassign $f - name master x y role
                if {[info exists P(cell,$name)]} { lappend P(errors) "line $number: cell $name twice" }
                set P(cell,$name) [dict create master $master x $x y $y role $role]
                lappend P(cells) $name
                lappend P(edits) [list cell $name]
            }
            net {
                lappend P(newnets) [lindex $f 1]
                lappend P(edits) [list net [lindex $f 1]]
            }
            connect { lappend P(edits) [lrange $f 0 3] }
            disconnect { lappend P(edits) [lrange $f 0 2] }
            remove { lappend P(edits) [lrange $f 0 1] }
            off {
                lappend P(offs) [list [lindex $f 1] [lindex $f 2] [unquote [join [lrange $f 3 end] " "]]]
            }
            hop { lappend P(hops) [lrange $f 1 7] }
            stat { lappend P(stats) [lindex $f 1] [lindex $f 2] }
        }
    }
    close $handle
    return
}

# Library queries

proc pc::master_of {arrayName inst} {
    upvar 1 $arrayName S
    if {[info exists S(inst,$inst)]} { return [dict get $S(inst,$inst) master] }
    return ""
}

# Master name without the library suffix (SDFHx1_ASAP7_75t_R gives SDFHx1)
proc pc::base {master} {
    regsub {_ASAP7_75t_(R|L|SL|SRAM)$} $master "" result
    return $result
}

proc pc::is_flop {arrayName master} {
    upvar 1 $arrayName S
    expr {[info exists S(lseq,$master)] && [dict get $S(lseq,$master) kind] eq "ff"}
}

proc pc::is_scan_flop {arrayName master} {
    upvar 1 $arrayName S
    expr {[is_flop S $master] && [info exists S(lpin,$master,SI)] && [info exists S(lpin,$master,SE)]}
}

proc pc::flops {arrayName} {
    upvar 1 $arrayName S
    set result {}
    foreach inst $S(insts) {
        if {[is_flop S [dict get $S(inst,$inst) master]]} { lappend result $inst }
    }
    return $result
}

proc pc::clock_pin {arrayName master} {
    upvar 1 $arrayName S
    if {[info exists S(lseq,$master)]} {
        set seq $S(lseq,$master)
        foreach key {clock clocked_on enable} {
            if {[dict exists $seq $key]} {
                set pin [string trim [dict get $seq $key] "!() "]
                if {[info exists S(lpin,$master,$pin)]} { return $pin }
            }
        }
    }
    foreach pin $S(lpins,$master) {
        if {[dict get $S(lpin,$master,$pin) clock]} { return $pin }
    }
    return ""
}

proc pc::output_pins {arrayName master} {
    upvar 1 $arrayName S
    set result {}
    foreach pin $S(lpins,$master) {
        if {[dict get $S(lpin,$master,$pin) dir] eq "output"} { lappend result $pin }
    }
    return $result
}

proc pc::input_pins {arrayName master} {
    upvar 1 $arrayName S
    set result {}
    foreach pin $S(lpins,$master) {
        if {[dict get $S(lpin,$master,$pin) dir] eq "input"} { lappend result $pin }
    }
    return $result
}

# A master's own edge: rise, or fall when it is clocked on the inverted pin
proc pc::cell_edge {arrayName master} {
    upvar 1 $arrayName S
    set seq $S(lseq,$master)
    foreach key {clocked_on enable} {
        if {[dict exists $seq $key]} {
            return [expr {[string match "!*" [string trim [dict get $seq $key]]] ? "fall" : "rise"}]
        }
    }
    return rise
}

# Liberty functions
# Three-valued evaluation (0, 1, X) by recursive descent. Precedence follows
# Liberty: inversion, then xor, then and (*, &, juxtaposition), then or (+, |).
proc pc::tokens {text} {
    set result {}
    set i 0
    set n [string length $text]
    while {$i < $n} {
        set ch [string index $text $i]
        if {[string is space $ch]} {
            if {[llength $result] && [lindex $result end] ne "SP"} { lappend result SP }
            incr i
        } elseif {[string first $ch "!'*&+|^()"] >= 0} {
            lappend result $ch
            incr i
        } elseif {[regexp -start $i {\A[A-Za-z_0-9\[\]\.]+} $text word]} {
            lappend result $word
            incr i [string length $word]
        } else {
            error "bad character $ch in function $text"
        }
    }
    # A space is an and only between two operands.
    set clean {}
    set count [llength $result]
    for {set k 0} {$k < $count} {incr k} {
        set token [lindex $result $k]
        if {$token eq "SP"} {
            set before [lindex $clean end]
            set after [lindex $result [expr {$k + 1}]]
            if {$before ni {"" ! * & + | ^ (} && $after ni {"" ' * & + | ^ ) SP}} {
                lappend clean *
            }
            continue
        }
        lappend clean $token
    }
    return $clean
}

proc pc::evaluate {function env} {
    variable tok [tokens $function]
    variable pos 0
    variable values $env
    set value [eval_or]
    if {$pos != [llength $tok]} { error "trailing tokens in $function" }
    return $value
}

proc pc::peek {} {
    variable tok
    variable pos
    return [lindex $tok $pos]
}

proc pc::eval_or {} {
    variable pos
    set value [eval_and]
    while {[peek] in {+ |}} {
        incr pos
        set right [eval_and]
        if {$value eq "1" || $right eq "1"} {
            set value 1
        } elseif {$value eq "0" && $right eq "0"} {
            set value 0
        } else {
            set value X
        }
    }
    return $value
}

proc pc::eval_and {} {
    variable pos
    set value [eval_xor]
    while {[peek] in {* &} || ([peek] ni {"" + | ) ^ '})} {
        if {[peek] in {* &}} { incr pos }
        set right [eval_xor]
        if {$value eq "0" || $right eq "0"} {
            set value 0
        } elseif {$value eq "1" && $right eq "1"} {
            set value 1
        } else {
            set value X
        }
    }
    return $value
}

proc pc::eval_xor {} {
    variable pos
    set value [eval_unary]
    while {[peek] eq "^"} {
        incr pos
        set right [eval_unary]
        if {$value eq "X" || $right eq "X"} {
            set value X
        } else {
            set value [expr {$value ^ $right}]
        }
    }
    return $value
}

proc pc::invert {value} {
    switch -- $value { 0 { return 1 } 1 { return 0 } default { return X } }
}

proc pc::eval_unary {} {
    variable pos
    variable tok
    variable values
    set token [peek]
    if {$token eq "!"} {
        incr pos
        return [invert [eval_unary]]
    }
    incr pos
    if {$token eq "("} {
        set value [eval_or]
        if {[peek] ne ")"} { error "missing )" }
        incr pos
    } elseif {$token in {0 1}} {
        set value $token
    } elseif {$token eq ""} {
        error "function ends early"
    } elseif {[dict exists $values $token]} {
        set value [dict get $values $token]
    } else {
        set value X
    }
    while {[peek] eq "'"} {
        incr pos
        set value [invert $value]
    }
    return $value
}


# Netlist
# N(pin,INST,PIN) is the net of a pin, N(pins,INST) the connected pins and
# N(master,INST) the master. Top ports use the instance name @.
proc pc::netlist {arrayName netlistName} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    array unset N
    foreach inst $S(insts) {
        set N(master,$inst) [dict get $S(inst,$inst) master]
        set N(loc,$inst) [list [dict get $S(inst,$inst) x] [dict get $S(inst,$inst) y]]
        set N(pins,$inst) {}
    }
    set N(pins,@) {}
    foreach net $S(nets) {
        set N(net,$net) [dict get $S(net,$net) type]
        foreach {inst pin} [dict get $S(net,$net) members] {
            if {$inst eq "-"} continue
            set N(pin,$inst,$pin) $net
            lappend N(pins,$inst) $pin
        }
    }
}

proc pc::disconnect_pin {netlistName inst pin} {
    upvar 1 $netlistName N
    unset -nocomplain N(pin,$inst,$pin)
    set at [lsearch -exact $N(pins,$inst) $pin]
    if {$at >= 0} { set N(pins,$inst) [lreplace $N(pins,$inst) $at $at] }
}

# Plan edits applied in file order. Returns the problems found on the way.
proc pc::apply_plan {arrayName planName netlistName} {
    upvar 1 $arrayName S
    upvar 1 $planName P
    upvar 1 $netlistName N
    set problems {}
    set tie_nets {}
    foreach edit $P(edits) {
        set kind [lindex $edit 0]
        switch -- $kind {
            cell {
                set name [lindex $edit 1]
                set info $P(cell,$name)
                set master [dict get $info master]
                if {[info exists N(master,$name)]} {
                    lappend problems "cell $name already exists"
                    continue
                }
                if {![info exists S(lib,$master)]} {
                    lappend problems "cell $name: master $master is not in the snapshot library"
                }
                set N(master,$name) $master
                set N(loc,$name) [list [dict get $info x] [dict get $info y]]
                set N(pins,$name) {}
            }
            net {
                set name [lindex $edit 1]
                if {[info exists N(net,$name)]} { lappend problems "net $name already exists" }
                set N(net,$name) signal
            }
            connect {
                lassign $edit - inst pin net
                if {$inst ne "@" && ![info exists N(master,$inst)]} {
                    lappend problems "connect to unknown instance $inst"
                    continue
                }
                if {$inst eq "@" && ![info exists S(port,$pin)]} {
                    lappend problems "connect to unknown port $pin"
                    continue
                }
                if {$inst ne "@" && ![info exists S(lpin,$N(master,$inst),$pin)]} {
                    lappend problems "connect to $inst $pin: $N(master,$inst) has no pin $pin"
                    continue
                }
                if {![info exists N(net,$net)]} {
                    lappend problems "connect $inst $pin to unknown net $net"
                    continue
                }
                if {[info exists N(pin,$inst,$pin)] && $N(pin,$inst,$pin) eq $net &&
                    ($pin eq "SI" || $inst eq "@")} {
                    lappend problems "connect $inst $pin to $net, the net it is already on"
                }
                disconnect_pin N $inst $pin
                set N(pin,$inst,$pin) $net
                lappend N(pins,$inst) $pin
            }
            disconnect {
                lassign $edit - inst pin
                if {![info exists N(pin,$inst,$pin)]} {
                    lappend problems "disconnect of unconnected pin $inst $pin"
                    continue
                }
                disconnect_pin N $inst $pin
            }
            remove {
                set inst [lindex $edit 1]
                if {![info exists N(master,$inst)]} {
                    lappend problems "remove of unknown instance $inst"
                    continue
                }
                set tie_net ""
                if {![string match scan_* $inst]} {
                    set tie_net [pc::tie_output_net S N $inst]
                    if {$tie_net eq ""} {
                        lappend problems "remove of $inst, which the tool did not add and is no tie cell"
                    } else {
                        lappend tie_nets $inst $tie_net
                    }
                }
                foreach pin $N(pins,$inst) { unset -nocomplain N(pin,$inst,$pin) }
                unset N(pins,$inst) N(master,$inst) N(loc,$inst)
                set N(removed,$inst) 1
            }
        }
    }

    # A removed tie cell must have lost every load
    foreach {inst net} $tie_nets {
        foreach key [array names N pin,*] {
            if {$N($key) eq $net} {
                lappend problems "tie cell $inst removed while [string range $key 4 end] is still on $net"
            }
        }
    }
    return $problems
}

# Output net of a tie cell (no input pin, one output whose function is a constant), or ""
proc pc::tie_output_net {arrayName netlistName inst} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    set master $N(master,$inst)
    set outputs {}
    foreach key [array names S lpin,$master,*] {
        set info $S($key)
        set pin [string range $key [string length lpin,$master,] end]
        if {[dict get $info dir] eq "input"} { return "" }
        if {[dict get $info dir] eq "output"} {
            if {![dict exists $info function] || [dict get $info function] ni {0 1}} { return "" }
            lappend outputs $pin
        }
    }
    if {[llength $outputs] != 1 || ![info exists N(pin,$inst,[lindex $outputs 0])]} { return "" }
    return $N(pin,$inst,[lindex $outputs 0])
}

# Drivers of every net: D(NET) is a list of {inst pin}
proc pc::drivers {arrayName netlistName driverName} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    upvar 1 $driverName D
    array unset D
    foreach key [array names N pin,*] {
        set rest [string range $key 4 end]
        set comma [string last , $rest]
        set inst [string range $rest 0 [expr {$comma - 1}]]
        set pin [string range $rest [expr {$comma + 1}] end]
        set net $N($key)
        if {$inst eq "@"} {
            if {[dict get $S(port,$pin) dir] eq "input"} { lappend D($net) [list @ $pin] }
            continue
        }
        set master $N(master,$inst)
        if {[info exists S(lpin,$master,$pin)] && [dict get $S(lpin,$master,$pin) dir] eq "output"} {
            lappend D($net) [list $inst $pin]
        }
    }
}

# Loads of every net: L(NET) is a list of {inst pin}
proc pc::loads {arrayName netlistName loadName} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    upvar 1 $loadName L
    array unset L
    foreach key [array names N pin,*] {
        set rest [string range $key 4 end]
        set comma [string last , $rest]
        set inst [string range $rest 0 [expr {$comma - 1}]]
        set pin [string range $rest [expr {$comma + 1}] end]
        set net $N($key)
        if {$inst eq "@"} {
            if {[dict get $S(port,$pin) dir] ne "input"} { lappend L($net) [list @ $pin] }
            continue
        }
        set master $N(master,$inst)
        if {![info exists S(lpin,$master,$pin)] || [dict get $S(lpin,$master,$pin) dir] ne "output"} {
            lappend L($net) [list $inst $pin]
        }
    }
}

# Shift case analysis
# Constant net values from the case ports, tie cells and combinational
# functions, iterated to a fixed point. Scan enable and test mode are 1.
proc pc::constants {arrayName netlistName} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    set cases $S(spec,case)
    if {[info exists S(spec,scan_enable)]} { lappend cases $S(spec,scan_enable) 1 }
    if {[info exists S(spec,test_mode)]} { lappend cases $S(spec,test_mode) 1 }
    array set value {}
    foreach {port v} $cases {
        if {[info exists N(pin,@,$port)]} { set value($N(pin,@,$port)) $v }
    }
    set combos {}
    foreach name [array names N master,*] {
        set inst [string range $name 7 end]
        set master $N($name)
        if {[info exists S(lseq,$master)] || ![info exists S(lpins,$master)]} continue
        foreach pin [output_pins S $master] {
            if {![info exists N(pin,$inst,$pin)]} continue
            if {![dict exists $S(lpin,$master,$pin) function]} continue
            lappend combos [list $inst $master [dict get $S(lpin,$master,$pin) function] $N(pin,$inst,$pin)]
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach combo $combos {
            lassign $combo inst master function outNet
            if {[info exists value($outNet)]} continue
            set env {}
            foreach input [input_pins S $master] {
                if {[info exists N(pin,$inst,$input)] && [info exists value($N(pin,$inst,$input))]} {
                    dict set env $input $value($N(pin,$inst,$input))
                }
            }
            set v [evaluate $function $env]
            if {$v ne "X"} {
                set value($outNet) $v
                set changed 1
            }
        }
    }
    return [array get value]
}

# Clock tracing
# Follows a clock pin back to a port through single-input functions, gates
# whose other inputs are constant, and clock gates. Returns a dict with
# status (port, stopped, sequential, unknown), port, parity and the gates.
proc pc::trace_clock {arrayName netlistName driverName constantList inst pin} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    upvar 1 $driverName D
    array set value $constantList
    set parity 0
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![info exists N(pin,$inst,$pin)]} { return [dict create status unknown gates $gates] }
        set net $N(pin,$inst,$pin)
        if {[info exists value($net)]} { return [dict create status stopped gates $gates] }
        if {![info exists D($net)] || [llength $D($net)] != 1} {
            return [dict create status unknown gates $gates]
        }
        lassign [lindex $D($net) 0] dInst dPin
        if {$dInst eq "@"} {
            return [dict create status port port $dPin parity $parity gates $gates]
        }
        set master $N(master,$dInst)
        if {[info exists S(lseq,$master)]} {
            set seq $S(lseq,$master)
            if {[dict get $seq kind] eq "clock_gate"} {
                # a dont_touch gate passes only when test or enable is 1
                if {[info exists S(inst,$dInst)] && [dict exists [dict get $S(inst,$dInst) flags] dont_touch]} {
                    set open 0
                    foreach key {test enable} {
                        set gatePin [dict get $seq $key]
                        if {[info exists N(pin,$dInst,$gatePin)] && [info exists value($N(pin,$dInst,$gatePin))] &&
                            $value($N(pin,$dInst,$gatePin)) eq "1"} { set open 1 }
                    }
                    if {!$open} { return [dict create status stopped gates $gates] }
                }
                lappend gates $dInst
                set inst $dInst
                set pin [dict get $seq clock]
                continue
            }
            return [dict create status sequential gates $gates]
        }
        if {![dict exists $S(lpin,$master,$dPin) function]} {
            return [dict create status unknown gates $gates]
        }
        set function [dict get $S(lpin,$master,$dPin) function]
        set free {}
        set env {}
        foreach input [input_pins S $master] {
            if {[info exists N(pin,$dInst,$input)] && [info exists value($N(pin,$dInst,$input))]} {
                dict set env $input $value($N(pin,$dInst,$input))
            } else {
                lappend free $input
            }
        }
        # the output must follow exactly one unknown input, the others left unknown
        set followed {}
        foreach input $free {
            set low [evaluate $function [dict merge $env [list $input 0]]]
            set high [evaluate $function [dict merge $env [list $input 1]]]
            if {$low eq "0" && $high eq "1"} {
                lappend followed $input 0
            } elseif {$low eq "1" && $high eq "0"} {
                lappend followed $input 1
            }
        }
        if {![llength $free]} { return [dict create status stopped gates $gates] }
        if {[llength $followed] != 2} {
            set constant [evaluate $function $env]
            return [dict create status [expr {$constant ne "X" ? "stopped" : "unknown"}] gates $gates]
        }
        lassign $followed input inverted
        if {$inverted} { set parity [expr {!$parity}] }
        set inst $dInst
        set pin $input
    }
    return [dict create status unknown gates $gates]
}

# Class of a flop (CLOCKPORT/rise or CLOCKPORT/fall), or the trace status
# when its clock does not end on a port
proc pc::class_of {arrayName netlistName driverName constantList inst} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    upvar 1 $driverName D
    set master $N(master,$inst)
    set trace [trace_clock S N D $constantList $inst [clock_pin S $master]]
    if {[dict get $trace status] ne "port"} { return [dict get $trace status] }
    set edge [cell_edge S $master]
    if {[dict get $trace parity]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    return [dict get $trace port]/$edge
}

# Does a net carry the scan enable port through buffers only
proc pc::is_scan_enable_net {arrayName netlistName driverName net} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    upvar 1 $driverName D
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![info exists D($net)] || [llength $D($net)] != 1} { return 0 }
        lassign [lindex $D($net) 0] inst pin
        if {$inst eq "@"} { return [expr {$pin eq $S(spec,scan_enable)}] }
        set master $N(master,$inst)
        set inputs [input_pins S $master]
        if {[info exists S(lseq,$master)] || [llength $inputs] != 1} { return 0 }
        if {![dict exists $S(lpin,$master,$pin) function]} { return 0 }
        if {[dict get $S(lpin,$master,$pin) function] ne [lindex $inputs 0]} { return 0 }
        if {![info exists N(pin,$inst,[lindex $inputs 0])]} { return 0 }
        set net $N(pin,$inst,[lindex $inputs 0])
    }
    return 0
}

# Geometry
# Centre of an instance in dbu, from the snapshot or the plan's cell line
proc pc::centre {arrayName netlistName inst} {
    upvar 1 $arrayName S
    upvar 1 $netlistName N
    if {$inst eq "@"} { error "centre of a port" }
    lassign $N(loc,$inst) x y
    set master $N(master,$inst)
    if {[info exists S(lib,$master)]} {
        set x [expr {$x + [dict get $S(lib,$master) width] / 2.0}]
        set y [expr {$y + [dict get $S(lib,$master) height] / 2.0}]
    }
    return [list $x $y]
}

proc pc::port_xy {arrayName port} {
    upvar 1 $arrayName S
    return [list [dict get $S(port,$port) x] [dict get $S(port,$port) y]]
}

# Manhattan distance in um between two points given in dbu
proc pc::distance_um {arrayName a b} {
    upvar 1 $arrayName S
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($S(dbu))}
}
