# Readers for the chain spec, SCANDEF and the gate-level netlist

namespace eval shiftcheck {}

proc shiftcheck::fail_input {message} {
    return -code error -errorcode {SHIFTCHECK INPUT} $message
}

proc shiftcheck::read_text {path} {
    if {![file readable $path]} {
        fail_input "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Chain spec

proc shiftcheck::spec_option_args {command arguments allowed} {
    set result [dict create]
    set count [llength $arguments]
    for {set i 0} {$i < $count} {incr i} {
        set key [lindex $arguments $i]
        if {$key ni $allowed} {
            error "$command: unknown option $key"
        }
        if {$key eq "-all"} {
            dict set result all 1
            continue
        }
        if {$i + 1 >= $count} {
            error "$command: $key needs a value"
        }
        dict set result [string range $key 1 end] [lindex $arguments [incr i]]
    }
    return $result
}

proc shiftcheck::spec_command {name args} {
    variable spec
    switch -- $name {
        set_scan_chain_count {
            if {[llength $args] != 1 || ![string is integer -strict [lindex $args 0]]} {
                error "set_scan_chain_count needs one integer"
            }
            dict set spec chains [lindex $args 0]
        }
        set_scan_ports {
            set options [spec_option_args $name $args {-in -out}]
            if {![dict exists $options in] || ![dict exists $options out]} {
                error "set_scan_ports needs -in and -out"
            }
            dict set spec scan_in [dict get $options in]
            dict set spec scan_out [dict get $options out]
        }
        set_scan_enable - set_test_mode {
            if {[llength $args] != 1} {
                error "$name needs one port"
            }
            dict set spec [expr {$name eq "set_scan_enable" ? "scan_enable" : "test_mode"}] [lindex $args 0]
        }
        set_shift_case {
            if {[llength $args] != 2 || [lindex $args 1] ni {0 1}} {
                error "set_shift_case needs a port and 0 or 1"
            }
            dict set spec case [lindex $args 0] [lindex $args 1]
        }
        set_shift_period {
            if {[llength $args] != 1 || ![string is double -strict [lindex $args 0]]
                    || [lindex $args 0] <= 0} {
                error "set_shift_period needs a positive time in ps"
            }
            dict set spec period [lindex $args 0]
        }
        set_scan_mix {
            set options [spec_option_args $name $args {-classes -all}]
            if {[dict exists $options classes]} {
                foreach class [dict get $options classes] {
                    if {![regexp {^(.+)/(rise|fall)$} $class -> port]} {
                        error "set_scan_mix: bad class $class"
                    }
                    dict lappend spec mix_ports $port
                }
            }
        }
        set_scan_exclude - set_scan_dont_touch {
            spec_option_args $name $args {-inst -reason}
        }
        set_scan_synchronizer {
            spec_option_args $name $args {-inst}
        }
        set_scan_option {
            if {[llength $args] != 2} {
                error "set_scan_option needs a name and a value"
            }
        }
    }
    return
}

proc shiftcheck::read_spec {path} {
    variable spec
    set text [read_text $path]
    set spec [dict create chains {} scan_in {} scan_out {} scan_enable {} test_mode {} \
        case {} period {} mix_ports {}]

    # The spec is owner-written Tcl, so it runs in a safe interpreter that
    # knows only the spec commands on top of the safe core.
    set interp [interp create -safe]
    foreach name {set_scan_chain_count set_scan_ports set_scan_enable set_test_mode
            set_shift_case set_shift_period set_scan_mix set_scan_exclude
            set_scan_dont_touch set_scan_synchronizer set_scan_option} {
        interp alias $interp $name {} shiftcheck::spec_command $name
    }
    set status [catch {$interp eval $text} message]
    interp delete $interp
    if {$status == 1} {
        fail_input "chain spec $path: $message"
    }

    foreach key {scan_enable test_mode period} {
        if {[dict get $spec $key] eq ""} {
            fail_input "chain spec $path: no [string map {_ " "} $key] given"
        }
    }
    if {[llength [dict get $spec scan_in]] != [llength [dict get $spec scan_out]]} {
        fail_input "chain spec $path: scan-in and scan-out lists differ in length"
    }
    set chains [dict get $spec chains]
    if {$chains ne "" && $chains != [llength [dict get $spec scan_in]]} {
        fail_input "chain spec $path: chain count $chains but [llength [dict get $spec scan_in]] port pairs"
    }
    dict set spec mix_ports [lsort -unique [dict get $spec mix_ports]]
    return $spec
}

# SCANDEF

proc shiftcheck::def_name {token} {
    # DEF escapes bus brackets and dividers in instance names and the
    # netlist does not, so names are compared without escapes.
    return [string map {\\ {}} $token]
}

proc shiftcheck::read_scandef {path} {
    set text [read_text $path]
    regsub -all -line {#.*$} $text {} text
    set tokens [regexp -all -inline {\S+} $text]
    set count [llength $tokens]
    set design ""
    set divider /
    set declared -1
    set chains {}
    set seen_scanchains 0
    set sections {PROPERTYDEFINITIONS VIAS STYLES NONDEFAULTRULES REGIONS
        COMPONENTMASKSHIFT COMPONENTS PINS PINPROPERTIES BLOCKAGES SLOTS FILLS
        SPECIALNETS NETS GROUPS BEGINEXT}

    set i 0
    while {$i < $count} {
        set token [lindex $tokens $i]
        if {$token eq "END"} {
            if {[lindex $tokens $i+1] eq "DESIGN"} {
                break
            }
            fail_input "$path: unexpected END [lindex $tokens $i+1]"
        }
        if {$token eq "DESIGN"} {
            set design [def_name [lindex $tokens $i+1]]
        }
        if {$token eq "DIVIDERCHAR"} {
            set divider [string trim [lindex $tokens $i+1] \"]
            if {[string length $divider] != 1} {
                fail_input "$path: bad DIVIDERCHAR"
            }
        }
        if {$token in $sections} {
            set end [lsearch -exact -start $i $tokens $token]
            while {$end >= 0 && [lindex $tokens $end-1] ne "END"} {
                set end [lsearch -exact -start [expr {$end + 1}] $tokens $token]
            }
            if {$end < 0} {
                fail_input "$path: section $token has no END"
            }
            set i [expr {$end + 1}]
            continue
        }
        if {$token eq "SCANCHAINS"} {
            if {$seen_scanchains} {
                fail_input "$path: second SCANCHAINS section"
            }
            set seen_scanchains 1
            set declared [lindex $tokens $i+1]
            if {![string is integer -strict $declared] || [lindex $tokens $i+2] ne ";"} {
                fail_input "$path: bad SCANCHAINS header"
            }
            set i [expr {$i + 3}]
            while {1} {
                if {$i >= $count} {
                    fail_input "$path: SCANCHAINS has no END"
                }
                set token [lindex $tokens $i]
                if {$token eq "END"} {
                    if {[lindex $tokens $i+1] ne "SCANCHAINS"} {
                        fail_input "$path: expected END SCANCHAINS"
                    }
                    incr i 2
                    break
                }
                if {$token ne "-"} {
                    fail_input "$path: expected '-' to start a chain, found '$token'"
                }
                lassign [read_scandef_chain $path $tokens [expr {$i + 1}]] chain i
                lappend chains $chain
            }
            continue
        }
        # header statement
        set end [lsearch -exact -start $i $tokens ";"]
        if {$end < 0} {
            fail_input "$path: statement '$token' has no ';'"
        }
        set i [expr {$end + 1}]
    }

    if {!$seen_scanchains} {
        fail_input "$path: no SCANCHAINS section"
    }
    if {$declared != [llength $chains]} {
        fail_input "$path: SCANCHAINS $declared but [llength $chains] chains listed"
    }
    set names {}
    foreach chain $chains {
        lappend names [dict get $chain name]
    }
    if {[llength [lsort -unique $names]] != [llength $names]} {
        fail_input "$path: a chain name is used twice"
    }
    return [dict create design $design divider $divider chains $chains]
}

proc shiftcheck::read_scandef_chain {path tokens i} {
    set name [lindex $tokens $i]
    if {$name eq "" || $name eq "+" || $name eq ";"} {
        fail_input "$path: chain without a name"
    }
    incr i
    set chain [dict create name $name start {} stop {} elements {}]
    set common_in {}
    set common_out {}
    set count [llength $tokens]

    while {1} {
        if {$i >= $count} {
            fail_input "$path: chain $name has no ';'"
        }
        set token [lindex $tokens $i]
        if {$token eq ";"} {
            incr i
            break
        }
        if {$token ne "+"} {
            fail_input "$path: chain $name: unexpected '$token'"
        }
        set keyword [lindex $tokens $i+1]
        incr i 2
        switch -- $keyword {
            START - STOP {
                if {[lindex $tokens $i] ne "PIN"} {
                    fail_input "$path: chain $name: $keyword on an instance pin is not supported"
                }
                dict set chain [string tolower $keyword] [def_name [lindex $tokens $i+1]]
                incr i 2
            }
            COMMONSCANPINS {
                while {[lindex $tokens $i] eq "("} {
                    lassign [lrange $tokens $i $i+3] open kind pin close
                    if {$close ne ")" || $kind ni {IN OUT}} {
                        fail_input "$path: chain $name: bad COMMONSCANPINS"
                    }
                    set common_[string tolower $kind] $pin
                    incr i 4
                }
            }
            PARTITION {
                incr i
                if {[lindex $tokens $i] eq "MAXBITS"} {
                    incr i 2
                }
            }
            ORDERED {
                while {$i < $count && [lindex $tokens $i] ni {+ ;}} {
                    set element [dict create inst [def_name [lindex $tokens $i]] \
                        in $common_in out $common_out bits 1]
                    incr i
                    while {[lindex $tokens $i] eq "("} {
                        lassign [lrange $tokens $i $i+3] open kind value close
                        if {$close ne ")" || $kind ni {IN OUT BITS}} {
                            fail_input "$path: chain $name: bad element field near '$kind $value'"
                        }
                        dict set element [string tolower $kind] $value
                        incr i 4
                    }
                    set bits [dict get $element bits]
                    if {![string is integer -strict $bits] || $bits < 0} {
                        fail_input "$path: chain $name: bad BITS $bits"
                    }
                    if {[dict get $element in] eq "" || [dict get $element out] eq ""} {
                        fail_input "$path: chain $name: [dict get $element inst] has no IN or OUT pin"
                    }
                    dict lappend chain elements $element
                }
            }
            FLOATING {
                fail_input "$path: chain $name: FLOATING elements have no order to check"
            }
            default {
                fail_input "$path: chain $name: unknown keyword '$keyword'"
            }
        }
    }
    if {[dict get $chain start] eq "" || [dict get $chain stop] eq ""} {
        fail_input "$path: chain $name needs START PIN and STOP PIN"
    }
    return [list $chain $i]
}

# Gate-level netlist

proc shiftcheck::verilog_name {token} {
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    return $token
}

proc shiftcheck::read_netlist {paths} {
    set modules [dict create]
    foreach path $paths {
        set text [read_text $path]
        regsub -all {/\*.*?\*/} $text { } text
        regsub -all -line {//.*$} $text {} text
        regsub -all {\(\*.*?\*\)} $text { } text
        regsub -all {\mendmodule\M} $text {endmodule;} text

        set module ""
        foreach statement [split $text ";"] {
            set statement [string trim $statement]
            if {$statement eq ""} {
                continue
            }
            if {$statement eq "endmodule"} {
                set module ""
                continue
            }
            set keyword [lindex [regexp -inline {^\S+} $statement] 0]
            switch -- $keyword {
                module {
                    if {![regexp {^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*(.*)$} $statement -> name rest]} {
                        fail_input "$path: bad module header"
                    }
                    set module [verilog_name $name]
                    if {[dict exists $modules $module]} {
                        fail_input "$path: module $module defined twice"
                    }
                    dict set modules $module [dict create ports {} instances {} assigns {} wires {}]
                    # ANSI-style port declarations in the header
                    regsub {^#\s*\(.*?\)\s*} $rest {} rest
                    set rest [string trim $rest]
                    if {[string index $rest 0] eq "("} {
                        set inner [string range $rest 1 end-1]
                        set direction ""
                        set range ""
                        foreach item [split $inner ","] {
                            set item [string trim $item]
                            if {[regexp {^(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[[^\]]*\])?\s*(.*)$} $item -> direction range item]} {
                                netlist_add_ports modules $module $direction $range $item
                            } elseif {$direction ne ""} {
                                netlist_add_ports modules $module $direction $range $item
                            }
                        }
                    }
                }
                input - output - inout {
                    if {$module eq ""} {
                        fail_input "$path: port declaration outside a module"
                    }
                    regexp {^(\S+)\s+(?:wire\s+|reg\s+|logic\s+)?(\[[^\]]*\])?\s*(.*)$} $statement -> direction range names
                    foreach name [split $names ","] {
                        netlist_add_ports modules $module $direction $range $name
                    }
                }
                wire {
                    if {$module ne "" && [regexp {^wire\s+\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$} $statement -> msb lsb names]} {
                        foreach name [split $names ","] {
                            dict set modules $module wires [verilog_name [string trim $name]] [list $msb $lsb]
                        }
                    }
                }
                assign {
                    # Only single assigns are kept. They carry nets between
                    # ports and are followed by the clock trace.
                    if {$module ne "" && [regexp {^assign\s+(\\\S+\s*(?:\[\s*\d+\s*\])?|[^=\\]+)=(.*)$} $statement -> target source]
                            && [string first , $source] < 0 && [string first "\{" $source] < 0} {
                        dict set modules $module assigns [net_name $target] [net_name $source]
                    }
                }
                supply0 - supply1 - tri - reg - `timescale - parameter -
                localparam - specify - endspecify {
                }
                default {
                    if {$module eq ""} {
                        if {[string index $statement 0] eq "`"} {
                            continue
                        }
                        fail_input "$path: statement outside a module: [string range $statement 0 60]"
                    }
                    if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\((.*)\)$} \
                            $statement -> master name array connections]} {
                        fail_input "$path: cannot read statement in $module: [string range $statement 0 80]"
                    }
                    if {$array ne ""} {
                        fail_input "$path: instance arrays are not supported ($name)"
                    }
                    set connected [regexp {\.\s*(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*[^\s)]} $connections]
                    if {!$connected && ![string match *.* $connections] && [string trim $connections] ne ""} {
                        set connected 1
                    }
                    dict set modules $module instances [verilog_name $name] \
                        [list [verilog_name $master] $connected $connections]
                }
            }
        }
    }
    return $modules
}

# A net as the clock trace compares them: an escaped name keeps its
# backslash unless it is a plain identifier, a bit select becomes name[i],
# and constants become 1'b0 or 1'b1. Anything else comes back empty.
proc shiftcheck::net_name {text} {
    set text [string trim $text]
    if {[regexp {^\\(\S+)\s*(\[\s*\d+\s*\])?$} $text -> name select]} {
        if {![regexp {^[A-Za-z_][\w$]*$} $name]} {
            set name "\\$name"
        }
        return $name[string map {" " ""} $select]
    }
    if {[regexp {^[A-Za-z_][\w$]*\s*(\[\s*\d+\s*\])?$} $text]} {
        return [string map {" " ""} $text]
    }
    if {[regexp {^1?'[bBhHdD]?\s*([01])$} $text -> value]} {
        return "1'b$value"
    }
    return ""
}

# Pin connections of an instance as {pin net}; a concatenation is kept as
# {concat net ...}, most significant first
proc shiftcheck::instance_pins {connections} {
    set pins [dict create]
    foreach {match pin expression} [regexp -all -inline \
            {\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)} $connections] {
        set pin [verilog_name [string trim $pin]]
        set expression [string trim $expression]
        if {[string index $expression 0] eq "\{"} {
            set parts {}
            foreach part [split [string range $expression 1 end-1] ","] {
                lappend parts [net_name $part]
            }
            dict set pins $pin [list concat {*}$parts]
        } else {
            dict set pins $pin [net_name $expression]
        }
    }
    return $pins
}

proc shiftcheck::netlist_add_ports {modules_var module direction range names} {
    upvar 1 $modules_var modules
    set msb {}
    set lsb {}
    if {$range ne ""} {
        if {![regexp {^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$} $range -> msb lsb]} {
            fail_input "module $module: port range $range is not a plain constant range"
        }
    }
    foreach name [split $names ","] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set name [verilog_name $name]
        set ports [dict get $modules $module ports]
        dict set ports $name [list $direction $msb $lsb]
        dict set modules $module ports $ports
    }
}

# Top module: the one that no other module instantiates
proc shiftcheck::netlist_top {modules requested} {
    if {$requested ne ""} {
        if {![dict exists $modules $requested]} {
            fail_input "netlist has no module $requested"
        }
        return $requested
    }
    set used {}
    dict for {name module} $modules {
        dict for {instance entry} [dict get $module instances] {
            lappend used [lindex $entry 0]
        }
    }
    set tops {}
    foreach name [dict keys $modules] {
        if {$name ni $used} {
            lappend tops $name
        }
    }
    if {[llength $tops] != 1} {
        fail_input "cannot tell the top module (candidates: $tops); give -top"
    }
    return [lindex $tops 0]
}

# A port bit named by the spec or SCANDEF, as {port index} with an empty
# index for a scalar port
proc shiftcheck::port_bit {ports name} {
    if {[dict exists $ports $name]} {
        lassign [dict get $ports $name] direction msb lsb
        if {$msb eq ""} {
            return [list $name {}]
        }
        if {$msb == $lsb} {
            return [list $name $msb]
        }
        fail_input "port $name is a bus; name one bit"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && [dict exists $ports $base]} {
        lassign [dict get $ports $base] direction msb lsb
        if {$msb ne "" && $index >= min($msb, $lsb) && $index <= max($msb, $lsb)} {
            return [list $base $index]
        }
    }
    fail_input "unknown port $name"
}

# Leaf instance of a SCANDEF name: a flat name first, then a path split at
# the divider
proc shiftcheck::find_instance {modules top name divider} {
    set module [dict get $modules $top]
    if {[dict exists $module instances $name]} {
        return [list [list $name] [lindex [dict get $module instances $name] 0]]
    }
    set path {}
    set parts [split $name $divider]
    if {[llength $parts] < 2} {
        return {}
    }
    set current $top
    foreach part $parts {
        set instances [dict get $modules $current instances]
        if {![dict exists $instances $part]} {
            return {}
        }
        lappend path $part
        set current [lindex [dict get $instances $part] 0]
        if {![dict exists $modules $current]} {
            break
        }
    }
    if {[llength $path] != [llength $parts] || [dict exists $modules $current]} {
        return {}
    }
    return [list $path $current]
}
