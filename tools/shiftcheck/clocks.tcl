# Clock trace: from an element's clock pin back to a clock port, with the inversions on the way

namespace eval shiftcheck {
    variable trace [dict create]
}

# modules from read_netlist, library from write_models, constants as
# {net value} for the top input bits, clock_nets as {net port}
proc shiftcheck::trace_setup {modules top library constants clock_nets} {
    variable trace
    variable trace_index [dict create]
    variable trace_memo [dict create]
    variable value_memo [dict create]
    variable buffer_memo [dict create]
    variable trace_visiting [dict create]
    variable value_depth 0
    set trace [dict create modules $modules top $top library $library \
        constants $constants clock_nets $clock_nets]
}

proc shiftcheck::path_module {path} {
    variable trace
    set modules [dict get $trace modules]
    set module [dict get $trace top]
    foreach instance $path {
        set module [lindex [dict get $modules $module instances $instance] 0]
    }
    return $module
}

proc shiftcheck::path_text {path name} {
    return [join [concat $path [list $name]] /]
}

# Bits of a port as net names inside its module, most significant first
proc shiftcheck::port_nets {ports port} {
    lassign [dict get $ports $port] direction msb lsb
    if {$msb eq ""} {
        return [list $port]
    }
    set nets {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend nets "$port\[$bit\]"
    }
    return $nets
}

# Nets of the parent that a port connection gives, bit for bit with
# port_nets, or {} when the connection cannot be read
proc shiftcheck::connection_nets {wires connection width} {
    if {[lindex $connection 0] eq "concat"} {
        set nets [lrange $connection 1 end]
    } elseif {$width == 1} {
        set nets [list $connection]
    } elseif {[dict exists $wires $connection]} {
        lassign [dict get $wires $connection] msb lsb
        set nets {}
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend nets "$connection\[$bit\]"
        }
    } else {
        return {}
    }
    if {[llength $nets] != $width} {
        return {}
    }
    return $nets
}

# Drivers of every net of a module, made on first use: drivers {net
# {{instance pin} ...}}, unread {net instance} for pins of unknown
# direction, pins {instance {pin net}}, and the module's input bits
proc shiftcheck::module_index {module} {
    variable trace
    variable trace_index
    if {[dict exists $trace_index $module]} {
        return [dict get $trace_index $module]
    }
    set modules [dict get $trace modules]
    set library [dict get $trace library]
    set wires [dict get $modules $module wires]
    set drivers [dict create]
    set unread [dict create]
    set pins [dict create]
    dict for {instance entry} [dict get $modules $module instances] {
        lassign $entry master connected connections
        if {!$connected} {
            continue
        }
        set instance_pins [instance_pins $connections]
        dict set pins $instance $instance_pins
        dict for {pin connection} $instance_pins {
            if {[dict exists $modules $master]} {
                set ports [dict get $modules $master ports]
                if {![dict exists $ports $pin] || [lindex [dict get $ports $pin] 0] eq "input"} {
                    continue
                }
                set inner [port_nets $ports $pin]
                foreach net [connection_nets $wires $connection [llength $inner]] bit $inner {
                    if {$net ne ""} {
                        dict lappend drivers $net [list $instance $bit]
                    }
                }
            } elseif {[dict exists $library $master pins $pin direction]} {
                if {[dict get $library $master pins $pin direction] ne "input" && $connection ne ""} {
                    dict lappend drivers $connection [list $instance $pin]
                }
            } elseif {[lindex $connection 0] ne "concat" && $connection ne ""} {
                dict set unread $connection $instance
            }
        }
    }
    set inputs [dict create]
    set ports [dict get $modules $module ports]
    dict for {port entry} $ports {
        if {[lindex $entry 0] eq "input"} {
            foreach net [port_nets $ports $port] {
                dict set inputs $net $port
            }
        }
    }
    set index [dict create drivers $drivers unread $unread pins $pins inputs $inputs]
    dict set trace_index $module $index
    return $index
}

# Net of a pin of an instance of the module at path
proc shiftcheck::pin_net {path instance pin} {
    set index [module_index [path_module $path]]
    if {![dict exists $index pins $instance $pin]} {
        return ""
    }
    return [dict get $index pins $instance $pin]
}

# The net in the parent that feeds an input bit of the module at path
proc shiftcheck::parent_net {path net port} {
    variable trace
    set modules [dict get $trace modules]
    set parent [lrange $path 0 end-1]
    set instance [lindex $path end]
    set module [path_module $path]
    set parent_module [path_module $parent]
    set connection [pin_net $parent $instance $port]
    set inner [port_nets [dict get $modules $module ports] $port]
    set nets [connection_nets [dict get $modules $parent_module wires] $connection [llength $inner]]
    set position [lsearch -exact $inner $net]
    if {$position < 0 || [llength $nets] == 0} {
        return ""
    }
    return [lindex $nets $position]
}

# Three-valued function value: inputs may be 0, 1 or X
proc shiftcheck::function_value {function values} {
    set unknown {}
    set known [dict create]
    dict for {pin value} $values {
        if {$value eq "X"} {
            lappend unknown $pin
        } else {
            dict set known $pin $value
        }
    }
    set results {}
    for {set mask 0} {$mask < (1 << [llength $unknown])} {incr mask} {
        set bit 0
        foreach pin $unknown {
            dict set known $pin [expr {($mask >> $bit) & 1}]
            incr bit
        }
        lappend results [liberty_eval $function $known]
        if {[llength [lsort -unique $results]] > 1} {
            return X
        }
    }
    return [lindex $results 0]
}

proc shiftcheck::function_inputs {function} {
    return [lsort -unique [lsearch -all -inline -regexp [liberty_tokens $function] {^[A-Za-z_]}]]
}

# Value of a net in shift, with top inputs as the bench drives them and every
# register output unknown. Deep logic comes back unknown, which can only make
# the clock trace stricter.
proc shiftcheck::net_value {path net} {
    variable trace
    variable value_memo
    variable value_depth
    if {[regexp {^1'b([01])$} $net -> value]} {
        return $value
    }
    if {$net eq ""} {
        return X
    }
    set key [list $path $net]
    if {[dict exists $value_memo $key]} {
        return [dict get $value_memo $key]
    }
    if {$value_depth > 64} {
        return X
    }
    incr value_depth
    set value [net_value_step $path $net]
    incr value_depth -1
    dict set value_memo $key $value
    return $value
}

proc shiftcheck::net_value_step {path net} {
    variable trace
    set modules [dict get $trace modules]
    set module [path_module $path]
    if {[dict exists $modules $module assigns $net]} {
        return [net_value $path [dict get $modules $module assigns $net]]
    }
    set index [module_index $module]
    if {![dict exists $index drivers $net]} {
        if {[dict exists $index inputs $net]} {
            if {[llength $path] == 0} {
                return [expr {[dict exists $trace constants $net] ? [dict get $trace constants $net] : "X"}]
            }
            return [net_value [lrange $path 0 end-1] [parent_net $path $net [dict get $index inputs $net]]]
        }
        return X
    }
    set drivers [dict get $index drivers $net]
    if {[llength $drivers] != 1} {
        return X
    }
    lassign [lindex $drivers 0] instance pin
    set master [lindex [dict get $modules $module instances $instance] 0]
    if {[dict exists $modules $master]} {
        return [net_value [concat $path [list $instance]] $pin]
    }
    set cell [dict get $trace library $master]
    if {[dict get $cell kind] ne "comb" || ![dict exists $cell pins $pin function]} {
        return X
    }

    # inputs one at a time, so that a decided output stops the walk
    set function [dict get $cell pins $pin function]
    set values [dict create]
    set inputs [function_inputs $function]
    foreach input $inputs {
        dict set values $input X
    }
    foreach input $inputs {
        dict set values $input [net_value $path [pin_net $path $instance $input]]
        set result [function_value $function $values]
        if {$result ne "X"} {
            return $result
        }
    }
    return X
}

# The one input that an output follows or inverts with the side inputs at
# their shift values, as {input invert}, or {} if there is none
proc shiftcheck::buffer_input {function values} {
    set key [list $function $values]
    variable buffer_memo
    if {[dict exists $buffer_memo $key]} {
        return [dict get $buffer_memo $key]
    }
    set found {}
    foreach input [dict keys $values] {
        set outputs {}
        foreach level {0 1} {
            lappend outputs [function_value $function [dict replace $values $input $level]]
        }
        if {$outputs eq {0 1}} {
            lappend found [list $input 0]
        } elseif {$outputs eq {1 0}} {
            lappend found [list $input 1]
        }
    }
    set result [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
    dict set buffer_memo $key $result
    return $result
}

# Clock source of a net: {port parity} on success, otherwise an error with
# the place where the trace stopped
proc shiftcheck::trace_clock {path net} {
    variable trace_memo
    variable trace_visiting
    set key [list $path $net]
    if {[dict exists $trace_memo $key]} {
        lassign [dict get $trace_memo $key] status result
        return -code $status $result
    }
    if {[dict exists $trace_visiting $key]} {
        return -code error "net [path_text $path $net] is on a loop"
    }
    dict set trace_visiting $key 1
    set status [catch {trace_step $path $net} result]
    dict unset trace_visiting $key
    if {$status > 1} {
        set status 1
    }
    dict set trace_memo $key [list $status $result]
    return -code $status $result
}

proc shiftcheck::trace_step {path net} {
    variable trace
    set modules [dict get $trace modules]
    if {$net eq ""} {
        return -code error "a pin on the clock path is not connected or its net cannot be read"
    }
    if {[regexp {^1'b} $net]} {
        return -code error "the clock path is tied to $net"
    }
    set module [path_module $path]
    if {[dict exists $modules $module assigns $net]} {
        return [trace_clock $path [dict get $modules $module assigns $net]]
    }
    set index [module_index $module]
    if {![dict exists $index drivers $net]} {
        if {[dict exists $index inputs $net]} {
            if {[llength $path] > 0} {
                return [trace_clock [lrange $path 0 end-1] [parent_net $path $net [dict get $index inputs $net]]]
            }
            if {[dict exists $trace clock_nets $net]} {
                return [list [dict get $trace clock_nets $net] 0]
            }
            return -code error "the clock path starts at port $net, which is not a shift clock"
        }
        if {[dict exists $index unread $net]} {
            set instance [dict get $index unread $net]
            return -code error "net [path_text $path $net] is driven by [path_text $path $instance]\
                ([lindex [dict get $modules $module instances $instance] 0]), whose pins are not known"
        }
        return -code error "net [path_text $path $net] has no driver"
    }
    set drivers [dict get $index drivers $net]
    if {[llength $drivers] != 1} {
        return -code error "net [path_text $path $net] has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] instance pin
    set master [lindex [dict get $modules $module instances $instance] 0]
    if {[dict exists $modules $master]} {
        return [trace_clock [concat $path [list $instance]] $pin]
    }
    set cell [dict get $trace library $master]
    set place "[path_text $path $instance] ($master)"
    switch -- [dict get $cell kind] {
        gate {
            # The bench's gate passes CLK while ENA or SE is held at 1
            set roles [dict create]
            dict for {gate_pin attributes} [dict get $cell pins] {
                foreach role {clock enable test out} {
                    if {[dict exists $attributes clock_gate_${role}_pin]} {
                        dict set roles $role $gate_pin
                    }
                }
            }
            if {![dict exists $roles out] || [dict get $roles out] ne $pin || ![dict exists $roles clock]} {
                return -code error "the clock path passes $pin of the clock gate $place"
            }
            set open 0
            foreach role {enable test} {
                if {[dict exists $roles $role]
                        && [net_value $path [pin_net $path $instance [dict get $roles $role]]] eq "1"} {
                    set open 1
                }
            }
            if {!$open} {
                return -code error "the clock gate $place is not held open in shift (neither enable nor test pin is at 1)"
            }
            return [trace_clock $path [pin_net $path $instance [dict get $roles clock]]]
        }
        ff - latch {
            return -code error "the clock path comes from $pin of the [expr {[dict get $cell kind] eq "ff" ? "flip-flop" : "latch"}] $place"
        }
    }
    if {![dict exists $cell pins $pin function]} {
        return -code error "the clock path passes $pin of $place, which has no function"
    }
    set function [dict get $cell pins $pin function]
    set values [dict create]
    foreach input [function_inputs $function] {
        dict set values $input [net_value $path [pin_net $path $instance $input]]
    }
    set follows [buffer_input $function $values]
    if {[llength $follows] == 0} {
        return -code error "$place is not a buffer or inverter of one input in shift ($pin = $function\
            with [join [lmap {input value} $values {string cat $input=$value}] {, }])"
    }
    lassign $follows input invert
    lassign [trace_clock $path [pin_net $path $instance $input]] port parity
    return [list $port [expr {$parity ^ $invert}]]
}
