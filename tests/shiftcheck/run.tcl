#!/usr/bin/env tclsh
# Shift checker tests on the generated case (small, or full size with -large); outputs go to
# build/shiftcheck/tests or the folder given by -out; names or patterns pick tests

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set checker [file join $root tools shiftcheck shiftcheck]
set generator [file join $root tests cases shiftcheck make_case.tcl]
set out [file join $root build shiftcheck tests]
set size small
set only {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    switch -- [lindex $argv $i] {
        -large { set size large }
        -out { set out [file normalize [lindex $argv [incr i]]] }
        default { lappend only [lindex $argv $i] }
    }
}
set case [file join $out case]
file delete -force $out
file mkdir $out

set began [clock seconds]
if {[catch {exec tclsh $generator -out $case -size $size} message]} {
    puts "case generation failed: $message"
    puts "0 passed, 1 failed"
    exit 1
}
puts $message
set netlist [file join $case shift_$size.v]
set spec [file join $case chains.tcl]

# Faulty inputs made from the good ones
proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}
proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}
set good [read_file [file join $case good.scandef]]
write_file [file join $out truncated.scandef] [string range $good 0 [expr {[string length $good] / 2}]]
write_file [file join $out nocase.tcl] [regsub -line {^set_shift_case.*$} [read_file $spec] {}]
write_file [file join $out badcommand.tcl] "[read_file $spec]set_scan_frobnicate 3\n"
write_file [file join $out badpin.v] [regsub {\.SI\(} [read_file $netlist] {.SCAN_IN(}]

# Chain reports for the count check of -report: the two flops of the netlist that are on no
# chain, the off-chain scan flop and the divider flop, each on an off line
proc chain_report {offs total} {
    set text "# chain report of the shift checker's small case, written by tests/shiftcheck/run.tcl\n"
    append text "design shift_small pass 2\n"
    foreach off $offs { append text "off $off\n" }
    if {$total ne ""} { append text "total scan_flops $total\n" }
    return $text
}
set offs {{u_dbg.spare_q excluded "read by the debug port only"} {u_rx_clk.div_q no_scan_cell "no scan twin"}}
write_file [file join $out report_good.txt] [chain_report $offs 39]
write_file [file join $out report_short.txt] [chain_report $offs 38]
write_file [file join $out report_both.txt] \
    [chain_report [concat $offs {{u_core.clk_core_rise_q\[3\] excluded "listed twice"}}] 39]
write_file [file join $out report_total.txt] [chain_report $offs 40]
write_file [file join $out report_no_total.txt] [chain_report $offs ""]

# A netlist with one chained flop left off chain 1: the flop that short.scandef leaves out is
# bypassed, its successor's scan input moved to the net of its own scan input
proc scandef_chain {path index} {
    set flops {}
    set inside 0
    foreach line [split [read_file $path] \n] {
        if {[regexp {^- chain_([0-9]+)} $line -> number]} { set inside [expr {$number == $index}] }
        if {$inside && [regexp {^\s+(\S+) \( IN } $line -> name]} { lappend flops [string map {\\ {}} $name] }
    }
    return $flops
}
set full [scandef_chain $case/good.scandef 1]
set short [scandef_chain $case/short.scandef 1]
set left_off ""
foreach name $full other $short {
    if {$name ne $other} { set left_off $name; break }
}
set next [lindex $full [expr {[lsearch -exact $full $left_off] + 1}]]
set lines [split [read_file $netlist] \n]
set si_of {}
foreach line $lines {
    foreach name [list $left_off $next] {
        if {[string first "\\$name " $line] >= 0 && [regexp {\.SI\(([^)]*)\)} $line -> net]} { dict set si_of $name $net }
    }
}
if {![dict exists $si_of $left_off] || ![dict exists $si_of $next]} {
    puts "case generation failed: no scan inputs of $left_off and $next in the netlist"
    puts "0 passed, 1 failed"
    exit 1
}
set lines [lmap line $lines {
    if {[string first "\\$next " $line] >= 0} {
        set line [string map [list ".SI([dict get $si_of $next])" ".SI([dict get $si_of $left_off])"] $line]
    }
    set line
}]
write_file [file join $out left_off.v] [join $lines \n]
set left_off_pattern [string map {. \\. [ \\[ ] \\]} $left_off]

# name, arguments, expected exit status, patterns the output must hold
set tests [list \
    good [list -scandef $case/good.scandef -chains 3 -balance 1.01] 0 \
        {{^chain_0 .* ok +ok +pass$} {^chain count: 3, expected 3: met$} {^balance: 1.0000, limit 1.01: met$}
         {^verdict: PASS$} {^3 passed, 0 failed$}} \
    inverted_clock [list -scandef $case/good.scandef -clocks {clk_core clk_tx clk_rx}] 0 \
        {{^shift mode: clocks clk_core clk_tx clk_rx \(from -clocks\)}
         {^clock paths: 43 elements traced to a shift clock, 4 of them inverted, 0 not traced$}
         {^chain_0 .* ok +ok +pass$} {^verdict: PASS$} {^3 passed, 0 failed$}} \
    swapped [list -scandef $case/swap.scandef] 1 \
        {{^chain_0 .* ok +[0-9]+/[0-9]+ bad +FAIL$} {^chain_1 .* pass$} {^chain_0: element [0-9]+ .* holds} {^2 passed, 1 failed$}} \
    edge_swap [list -scandef $case/edge_swap.scandef] 1 \
        {{^chain_0 .* ok +[0-9]+/[0-9]+ bad +FAIL$}
         {^chain_0: u_rx\.clk_rx_fall_q\[2\] \(falling-edge flop on clk_rx\) follows u_core\.clk_core_rise_q\[1\] \(rising-edge flop on clk_core\), so the chain loses a cycle here$}
         {^2 passed, 1 failed$}} \
    short [list -scandef $case/short.scandef] 1 \
        {{^chain_1 +\S+ +\S+ +\S+ +12 +1 +[0-9]+/[0-9]+ bad .* FAIL$} {^chain_1: scan-out} {^2 passed, 1 failed$}} \
    long [list -scandef $case/long.scandef] 1 \
        {{^chain_2 +\S+ +\S+ +\S+ +14 +1 +[0-9]+/[0-9]+ bad .* FAIL$} {^chain_2: element 14 u_dbg.spare_q} {^2 passed, 1 failed$}} \
    count_bar [list -scandef $case/good.scandef -chains 4] 1 \
        {{^chain count: 3, expected 4: NOT MET$} {^verdict: FAIL$} {^3 passed, 0 failed$}} \
    no_shift_case [list -scandef $case/good.scandef -spec $out/nocase.tcl] 1 \
        {{^shift mode: .*test_mode = 1$} {^chain_0 .* FAIL$} {^chain_1 .* pass$} {^chain_2 .* FAIL$}
         {^chain_0: u_rx\.clk_rx_fall_q\[0\]: clock pin CLK does not reach a shift clock: the clock path comes from QN of the flip-flop u_rx_clk\.div_q }
         {^1 passed, 2 failed$}} \
    missing_clock [list -scandef $case/good.scandef -clocks {clk_core clk_tx}] 1 \
        {{^chain_1 .* pass$}
         {^chain_2: u_rx\.clk_rx_rise_q\[0\]: clock pin CLK does not reach a shift clock: the clock path starts at port clk_rx, which is not a shift clock$}
         {^1 passed, 2 failed$}} \
    truncated [list -scandef $out/truncated.scandef] 2 \
        {{^shiftcheck: error: } {^verdict: FAIL$} {^0 passed, 1 failed$}} \
    missing_netlist [list -scandef $case/good.scandef -netlist $out/none.v] 2 \
        {{^shiftcheck: error: cannot read .*none.v$} {^0 passed, 1 failed$}} \
    bad_spec [list -scandef $case/good.scandef -spec $out/badcommand.tcl] 2 \
        {{^shiftcheck: error: chain spec .*set_scan_frobnicate} {^0 passed, [0-9]+ failed$}} \
    verilator_error [list -scandef $case/good.scandef -netlist $out/badpin.v] 2 \
        {{^error: Verilator failed} {^verdict: FAIL$} {^0 passed, 3 failed$}} \
    count_good [list -scandef $case/good.scandef -report $out/report_good.txt] 0 \
        {{^flops\M.*\m41\M.*\m39\M.*\m2\M} {^verdict: PASS$} {^3 passed, 0 failed$}} \
    count_left_off [list -scandef $case/short.scandef -netlist $out/left_off.v -report $out/report_short.txt] 1 \
        [list {^chain_1 .* pass$} {^flops\M.*\m41\M.*\m38\M.*\m2\M} "^(?!chain_).*$left_off_pattern" {^verdict: FAIL$}] \
    count_both [list -scandef $case/good.scandef -report $out/report_both.txt] 1 \
        {{^(?!chain_).*u_core\.clk_core_rise_q\\?\[3\\?\]} {^verdict: FAIL$}} \
    count_total [list -scandef $case/good.scandef -report $out/report_total.txt] 1 \
        {{total scan_flops} {^verdict: FAIL$}} \
    count_no_total [list -scandef $case/good.scandef -report $out/report_no_total.txt] {1 2} \
        {{total scan_flops} {^verdict: FAIL$}} \
    count_no_report [list -scandef $case/good.scandef -report $out/none.txt] 2 \
        {{none\.txt} {^verdict: FAIL$}} \
]

# Full size, outside CI: the correct SCANDEF and one with a swap
if {$size eq "large"} {
    set clocks {clk_core clk_tx clk_rx}
    set tests [list \
        large_good [list -scandef $case/good.scandef -clocks $clocks -chains 16 -balance 1.01] 0 \
            {{^chain count: 16, expected 16: met$} {^balance: 1.0[0-9]*, limit 1.01: met$} {^16 passed, 0 failed$}} \
        large_swapped [list -scandef $case/swap.scandef -clocks $clocks] 1 \
            {{^chain_0 .* ok +[0-9]+/[0-9]+ bad +FAIL$} {^15 passed, 1 failed$}} \
    ]
}

# tests named on the command line (glob patterns), or all of them
if {[llength $only]} {
    set chosen {}
    foreach {name arguments status patterns} $tests {
        foreach pattern $only {
            if {[string match $pattern $name]} { lappend chosen $name $arguments $status $patterns; break }
        }
    }
    if {![llength $chosen]} {
        puts "no test matches [join $only { }]"
        puts "0 passed, 1 failed"
        exit 1
    }
    set tests $chosen
}

set passed 0
set failed 0
foreach {name arguments status patterns} $tests {
    set command [list tclsh $checker -netlist $netlist -spec $spec -work [file join $out work_$name]]
    # later options win, so a test can replace the netlist or spec
    set options [dict create]
    foreach {key value} [lrange $command 2 end] {
        dict set options $key $value
    }
    foreach {key value} $arguments {
        dict set options $key $value
    }
    set command [list tclsh $checker {*}$options]
    set start [clock milliseconds]
    set code [catch {exec {*}$command 2>@1} output options_out]
    set exit_status 0
    if {$code != 0} {
        set error_code [dict get $options_out -errorcode]
        if {[lindex $error_code 0] eq "CHILDSTATUS"} {
            set exit_status [lindex $error_code 2]
        } else {
            set exit_status -1
        }
    }
    write_file [file join $out $name.log] $output
    set misses {}
    if {$exit_status ni $status} {
        lappend misses "exit status $exit_status, expected $status"
    }
    foreach pattern $patterns {
        if {![regexp -line $pattern $output]} {
            lappend misses "no line matching {$pattern}"
        }
    }
    set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {[llength $misses] == 0} {
        incr passed
        puts "pass  $name ($seconds s)"
    } else {
        incr failed
        puts "FAIL  $name ($seconds s): [join $misses {; }] (see $out/$name.log)"
    }
}
puts "shift checker tests took [expr {[clock seconds] - $began}] s"
puts "$passed passed, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
