#!/usr/bin/env tclsh
# Shift checker tests on the generated case (small, or full size with -large); outputs go to build/shiftcheck/tests

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set checker [file join $root tools shiftcheck shiftcheck]
set generator [file join $root tests cases shiftcheck make_case.tcl]
set out [file join $root build shiftcheck tests]
set case [file join $out case]
file delete -force $out
file mkdir $out

set size [expr {"-large" in $argv ? "large" : "small"}]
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
    if {$exit_status != $status} {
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
