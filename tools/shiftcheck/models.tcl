# Cell models for the testbench, made from the kit's Liberty at run time

namespace eval shiftcheck {
    variable flavors {R RVT L LVT SL SLVT SRAM SRAM}
}

proc shiftcheck::fail_model {message} {
    return -code error -errorcode {SHIFTCHECK INPUT} $message
}

# Liberty reading, enough for the sequential group

proc shiftcheck::read_liberty_cells {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc [list $path]" r]
    } else {
        set channel [open $path r]
    }
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text

    set cells [dict create]
    set stack {}
    set cell ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> group argument]} {
            set argument [string trim [string map {\" {}} $argument]]
            lappend stack [list $group $argument]
            if {$group eq "cell" && [llength $stack] == 2} {
                set cell $argument
                dict set cells $cell [dict create pins {} kind comb]
            } elseif {$cell ne "" && [llength $stack] == 3} {
                switch -- $group {
                    pin {
                        dict set cells $cell pins $argument [dict create]
                    }
                    bus - bundle {
                        dict set cells $cell kind bus
                    }
                    ff - latch {
                        dict set cells $cell kind $group
                        dict set cells $cell state [lindex [split $argument ,] 0]
                        dict set cells $cell state_inverse [string trim [lindex [split $argument ,] 1]]
                    }
                    statetable {
                        dict set cells $cell statetable 1
                    }
                }
            }
            # a group opened and closed on one line
            set rest [string range $line [string first "\{" $line] end]
            if {[regexp {\}\s*$} $rest]} {
                set stack [lrange $stack 0 end-1]
            }
            continue
        }
        if {[regexp {^\s*\}} $line]} {
            set stack [lrange $stack 0 end-1]
            if {[llength $stack] < 2} {
                set cell ""
            }
            continue
        }
        if {$cell eq "" || ![regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $line -> key value]} {
            continue
        }
        set value [string trim $value \"]
        lassign [lindex $stack end] group argument
        if {[llength $stack] == 2} {
            if {$key eq "clock_gating_integrated_cell"} {
                dict set cells $cell gating $value
            }
        } elseif {[llength $stack] == 3 && $group eq "pin"} {
            if {$key in {direction function clock clock_gate_clock_pin clock_gate_enable_pin
                    clock_gate_test_pin clock_gate_out_pin state_function}} {
                dict set cells $cell pins $argument $key $value
            }
        } elseif {[llength $stack] == 3 && $group in {ff latch}} {
            if {$key in {clocked_on next_state clear preset enable data_in}} {
                dict set cells $cell $key $value
            }
        }
    }
    dict for {name cell} $cells {
        if {[dict exists $cell gating]} {
            dict set cells $name kind gate
        }
    }
    return $cells
}

# Pin directions and functions of combinational cells. The kit's files are
# large, so only the lines that matter are read, through grep.
proc shiftcheck::read_liberty_functions {path names} {
    set pattern {^\s*((pg_)?pin|cell|bus|bundle)\s*\(|^\s*(direction|function)\s*:}
    if {[string match *.gz $path]} {
        set command [list gzip -dc $path | grep -E -e $pattern]
    } else {
        set command [list grep -E -e $pattern $path]
    }
    if {[catch {exec {*}$command} text]} {
        fail_model "cannot read $path: [string range $text 0 200]"
    }
    set cells [dict create]
    set cell ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\w+)\s*\(([^)]*)\)} $line -> group argument]} {
            set argument [string trim [string map {\" {}} $argument]]
            switch -- $group {
                cell {
                    set cell [expr {$argument in $names ? $argument : ""}]
                    set pin ""
                    if {$cell ne ""} {
                        dict set cells $cell [dict create kind comb pins {}]
                    }
                }
                pin {
                    set pin $argument
                    if {$cell ne ""} {
                        dict set cells $cell pins $pin [dict create]
                    }
                }
                default {
                    set pin ""
                    if {$cell ne "" && $group in {bus bundle}} {
                        dict set cells $cell kind bus
                    }
                }
            }
            continue
        }
        if {$cell ne "" && $pin ne "" && [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            dict set cells $cell pins $pin $key [string trim $value]
        }
    }
    return $cells
}

# Liberty expression to Verilog, and to a Tcl expression over $values
proc shiftcheck::liberty_tokens {expression} {
    set tokens [regexp -all -inline {[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']} $expression]
    if {[join $tokens ""] ne [string map {" " ""} $expression]} {
        fail_model "cannot read Liberty expression '$expression'"
    }
    if {"'" in $tokens} {
        fail_model "postfix negation in '$expression' is not supported"
    }
    # juxtaposition is an AND in Liberty
    set result {}
    set previous ""
    foreach token $tokens {
        set operand_end [expr {$previous ne "" && ([regexp {^\w} $previous] || $previous eq ")")}]
        set operand_start [expr {[regexp {^\w} $token] || $token in {( !}}]
        if {$operand_end && $operand_start} {
            lappend result *
        }
        lappend result $token
        set previous $token
    }
    return $result
}

proc shiftcheck::liberty_verilog {expression} {
    set out ""
    foreach token [liberty_tokens $expression] {
        switch -- $token {
            ! {append out "~"}
            * - & {append out " & "}
            + - | {append out " | "}
            ^ {append out " ^ "}
            0 {append out "1'b0"}
            1 {append out "1'b1"}
            default {append out $token}
        }
    }
    return $out
}

proc shiftcheck::liberty_eval {expression values} {
    set out ""
    foreach token [liberty_tokens $expression] {
        switch -- $token {
            ! - ( - ) - 0 - 1 {append out $token}
            * - & {append out " && "}
            + - | {append out " || "}
            ^ {append out " ^ "}
            default {
                if {![dict exists $values $token]} {
                    fail_model "no value for $token in '$expression'"
                }
                append out [dict get $values $token]
            }
        }
    }
    return [expr "($out) ? 1 : 0"]
}

proc shiftcheck::edge_control {expression} {
    set expression [string trim $expression]
    if {[regexp {^[A-Za-z_]\w*$} $expression]} {
        return [list "posedge $expression" $expression]
    }
    if {[regexp {^!\s*([A-Za-z_]\w*)$} $expression -> pin]} {
        return [list "negedge $pin" "!$pin"]
    }
    return {}
}

# Verilog for one sequential cell. Latches assign with <= so that a flop
# clocked on the edge that opens the latch takes the latch's old value, as
# the silicon does. A blocking latch lets the new value race through.
proc shiftcheck::sequential_model {name cell} {
    set pins [dict filter [dict get $cell pins] script {pin attributes} {
        expr {[dict exists $attributes direction]
            && [dict get $attributes direction] in {input output inout}}
    }]
    set lines [list "module $name ([join [dict keys $pins] {, }]);"]
    dict for {pin attributes} $pins {
        lappend lines "  [dict get $attributes direction] $pin;"
    }
    set kind [dict get $cell kind]
    switch -- $kind {
        ff {
            set state [dict get $cell state]
            set inverse [dict get $cell state_inverse]
            lappend lines "  reg $state;" "  wire $inverse = ~$state;"
            set events {}
            set clock [edge_control [dict get $cell clocked_on]]
            if {$clock eq ""} {
                lappend lines "  wire clocked = [liberty_verilog [dict get $cell clocked_on]];"
                lappend events "posedge clocked"
            } else {
                lappend events [lindex $clock 0]
            }
            set body "$state <= [liberty_verilog [dict get $cell next_state]];"
            foreach {key value} {preset 1'b1 clear 1'b0} {
                if {[dict exists $cell $key]} {
                    lappend lines "  wire $key = [liberty_verilog [dict get $cell $key]];"
                    lappend events "posedge $key"
                    set body "if ($key) $state <= $value; else $body"
                }
            }
            lappend lines "  always @([join $events { or }])" "    $body"
        }
        latch {
            set state [dict get $cell state]
            set inverse [dict get $cell state_inverse]
            lappend lines "  reg $state;" "  wire $inverse = ~$state;"
            set enable [edge_control [dict get $cell enable]]
            if {$enable eq ""} {
                lappend lines "  wire enable = [liberty_verilog [dict get $cell enable]];"
                set enable {{posedge enable} enable}
            }
            set data [dict get $cell data_in]
            set inputs [lsearch -all -inline -regexp [liberty_tokens $data] {^[A-Za-z_]}]
            set events [concat [list [lindex $enable 0]] [lsort -unique $inputs]]
            lappend lines "  always @([join $events { or }])" \
                "    if ([lindex $enable 1]) $state <= [liberty_verilog $data];"
        }
        gate {
            if {![string match latch_posedge* [dict get $cell gating]]} {
                fail_model "$name: clock gate type [dict get $cell gating] is not modelled"
            }
            set roles {}
            dict for {pin attributes} $pins {
                foreach role {clock enable test out} {
                    if {[dict exists $attributes clock_gate_${role}_pin]} {
                        dict set roles $role $pin
                    }
                }
            }
            foreach role {clock enable out} {
                if {![dict exists $roles $role]} {
                    fail_model "$name: no clock gate $role pin"
                }
            }
            set clock [dict get $roles clock]
            set open [dict get $roles enable]
            if {[dict exists $roles test]} {
                set open "[dict get $roles enable] | [dict get $roles test]"
            }
            set events [concat [list "negedge $clock"] [regexp -all -inline {\w+} $open]]
            lappend lines "  reg IQ;" \
                "  always @([join $events { or }])" \
                "    if (!$clock) IQ <= $open;" \
                "  assign [dict get $roles out] = $clock & IQ;"
        }
        default {
            fail_model "$name: no model for a cell of kind $kind"
        }
    }
    if {$kind in {ff latch}} {
        dict for {pin attributes} $pins {
            if {[dict exists $attributes function]} {
                lappend lines "  assign $pin = [liberty_verilog [dict get $attributes function]];"
            }
        }
    }
    lappend lines "endmodule"
    return [join $lines "\n"]
}

# Shift behaviour of a chain element: {kind edge invert clock_pin}, where
# edge is rise or fall for a flop (the capturing edge at its own clock pin)
# and open_low or open_high for a latch. SE, when present, is held at 1.
proc shiftcheck::element_behaviour {name cell in out} {
    set pins [dict get $cell pins]
    foreach pin [list $in $out] {
        if {![dict exists $pins $pin]} {
            return -code error "$name has no pin $pin"
        }
    }
    if {![dict exists $pins $out function]} {
        return -code error "$name: $out has no function"
    }
    set kind [dict get $cell kind]
    switch -- $kind {
        ff {
            set clock [edge_control [dict get $cell clocked_on]]
            if {$clock eq ""} {
                return -code error "$name: clock '[dict get $cell clocked_on]' is not a plain edge"
            }
            set edge [expr {[string match posedge* [lindex $clock 0]] ? "rise" : "fall"}]
            set clock_pin [lindex $clock 0 1]
            set next [dict get $cell next_state]
        }
        latch {
            set enable [edge_control [dict get $cell enable]]
            if {$enable eq ""} {
                return -code error "$name: enable '[dict get $cell enable]' is not a plain pin"
            }
            set edge [expr {[string match posedge* [lindex $enable 0]] ? "open_high" : "open_low"}]
            set clock_pin [lindex $enable 0 1]
            set next [dict get $cell data_in]
        }
        default {
            return -code error "$name is not a flip-flop or latch"
        }
    }

    # Output as a function of the scan input, every other input in turn
    set others {}
    dict for {pin attributes} $pins {
        if {[dict exists $attributes direction] && [dict get $attributes direction] eq "input"
                && $pin ne $in && $pin ne "SE"
                && !([dict exists $attributes clock] && [dict get $attributes clock] eq "true")} {
            lappend others $pin
        }
    }
    set results {}
    set combinations [expr {1 << [llength $others]}]
    for {set value 0} {$value < 2} {incr value} {
        set seen {}
        for {set mask 0} {$mask < $combinations} {incr mask} {
            set values [dict create $in $value SE 1]
            set bit 0
            foreach pin $others {
                dict set values $pin [expr {($mask >> $bit) & 1}]
                incr bit
            }
            set state_value [liberty_eval $next $values]
            dict set values [dict get $cell state] $state_value
            dict set values [dict get $cell state_inverse] [expr {!$state_value}]
            lappend seen [liberty_eval [dict get $pins $out function] $values]
        }
        if {[llength [lsort -unique $seen]] != 1} {
            return -code error "$name: $out depends on more than $in with SE at 1"
        }
        lappend results [lindex $seen 0]
    }
    if {[lindex $results 0] == [lindex $results 1]} {
        return -code error "$name: $out does not follow $in"
    }
    return [list $kind $edge [lindex $results 0] $clock_pin]
}

# Kit Liberty files of one threshold flavor
proc shiftcheck::flavor_libraries {library_dir flavor} {
    set files {}
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain -directory $library_dir \
            asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib.gz]]
        if {[llength $found] == 0} {
            fail_model "no $group $flavor Liberty in $library_dir"
        }
        lappend files [lindex $found 0]
    }
    set sequential [lsort [glob -nocomplain -directory $library_dir \
        asap7sc7p5t_SEQ_${flavor}_TT_nldm_*.lib]]
    if {[llength $sequential] == 0} {
        fail_model "no SEQ $flavor Liberty in $library_dir"
    }
    return [list $files [lindex $sequential 0]]
}

proc shiftcheck::run_yosys {work script log} {
    set script_file [file join $work [file rootname [file tail $log]].ys]
    set channel [open $script_file w]
    puts $channel $script
    close $channel
    if {[catch {exec yosys -q -l $log -s $script_file 2>@1} message]} {
        fail_model "yosys failed (see $log): [string range $message 0 300]"
    }
}

# Models of the masters in use, as {model_files sequential_cells library},
# where library holds the pins of every standard cell in use
proc shiftcheck::write_models {work library_dir masters extra_liberty physical} {
    variable flavors
    set files {}
    set sequential [dict create]
    set cell_library [dict create]
    set remaining [lsort -unique $masters]

    # Standard cells, one flavor at a time
    foreach {suffix flavor} $flavors {
        set used [lsearch -all -inline -glob $remaining *_ASAP7_75t_$suffix]
        if {[llength $used] == 0} {
            continue
        }
        lassign [flavor_libraries $library_dir $flavor] combinational seq_file
        foreach file $combinational {
            set cell_library [dict merge $cell_library [read_liberty_functions $file $used]]
        }
        set cells [read_liberty_cells $seq_file]
        set lines [list "// Sequential cells of $flavor, written by tools/shiftcheck from [file tail $seq_file]"]
        dict for {name cell} $cells {
            if {$name in $used} {
                lappend lines [sequential_model $name $cell]
                dict set sequential $name $cell
                dict set cell_library $name $cell
            }
        }
        set seq_model [file join $work cells_${flavor}_sequential.v]
        set channel [open $seq_model w]
        puts $channel [join $lines "\n"]
        close $channel

        set comb_model [file join $work cells_${flavor}.v]
        set script ""
        foreach file $combinational {
            append script "read_liberty -ignore_miss_func $file\n"
        }
        append script "write_verilog -noattr $comb_model\n"
        run_yosys $work $script [file join $work yosys_${flavor}.log]
        set defined [regexp -all -inline -line {^module\s+(\S+?)\s*\(} [read_text $comb_model]]
        set defined [dict values [dict create {*}$defined]]
        lappend files $comb_model $seq_model
        foreach name $used {
            if {$name in $defined || [dict exists $sequential $name]} {
                set remaining [lsearch -all -inline -not -exact $remaining $name]
            }
        }
    }

    # Macros: ports from their Liberty, outputs held at 0
    set macro_libraries {}
    foreach name $remaining {
        set library [file join $library_dir $name.lib]
        if {[file exists $library]} {
            lappend macro_libraries $library
        }
    }
    set macro_libraries [concat $extra_liberty $macro_libraries]
    set stubs {}
    if {[llength $macro_libraries] > 0} {
        set raw [file join $work macros_raw.v]
        set script ""
        foreach file $macro_libraries {
            append script "read_liberty -lib -overwrite $file\n"
        }
        append script "write_verilog -noattr -blackboxes $raw\n"
        run_yosys $work $script [file join $work yosys_macros.log]
        set module ""
        set outputs {}
        foreach line [split [read_text $raw] "\n"] {
            if {[regexp {^module\s+(\S+?)\s*\(} $line -> module]} {
                set body [list $line]
                set outputs {}
                continue
            }
            if {$module eq ""} {
                continue
            }
            if {[regexp {^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+);} $line -> port]} {
                lappend outputs $port
            }
            if {[string trim $line] eq "endmodule"} {
                if {$module in $remaining} {
                    foreach port $outputs {
                        lappend body "  assign $port = '0;"
                    }
                    lappend body endmodule
                    lappend stubs [join $body "\n"]
                    set remaining [lsearch -all -inline -not -exact $remaining $module]
                }
                set module ""
                continue
            }
            lappend body $line
        }
    }

    # Fill, tap and decap cells have no signal pins
    foreach name $remaining {
        if {$name in $physical} {
            lappend stubs "module $name ();\nendmodule"
            set remaining [lsearch -all -inline -not -exact $remaining $name]
        }
    }
    if {[llength $remaining] > 0} {
        fail_model "no model for [join $remaining {, }]"
    }
    if {[llength $stubs] > 0} {
        set stub_file [file join $work macros.v]
        set channel [open $stub_file w]
        puts $channel "// Stubs written by tools/shiftcheck: outputs held at 0"
        puts $channel [join $stubs "\n"]
        close $channel
        lappend files $stub_file
    }
    return [list $files $sequential $cell_library]
}
