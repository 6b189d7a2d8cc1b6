# Testbench writer, Verilator build and run

namespace eval shiftcheck {
    variable keywords {module endmodule input output inout wire reg logic assign always
        initial begin end if else case for while function task int bit byte real time
        buf not and or nand nor xor xnor}
}

proc shiftcheck::identifier {name} {
    variable keywords
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] && $name ni $keywords} {
        return $name
    }
    return "\\$name "
}

proc shiftcheck::hierarchical_name {path state} {
    set parts [list dut]
    foreach part $path {
        lappend parts [identifier $part]
    }
    lappend parts $state
    return [join $parts .]
}

# The LFSR seed of each chain is a hash of the run seed and the chain, so
# the chains' streams sit at unrelated offsets of the same sequence.
proc shiftcheck::chain_seed {seed chain} {
    set value [expr {($seed * 2654435761 + ($chain + 1) * 40503 + 12345) & 0x7fffffff}]
    for {set round 0} {$round < 3} {incr round} {
        set value [expr {(($value ^ ($value >> 13)) * 1103515245 + 12345) & 0x7fffffff}]
    }
    if {$value == 0} {
        set value 1
    }
    return $value
}

# plan: chains {name scan_in scan_out length flip elements {{ref age flip} ...}}
#       ports  {port {direction msb lsb sources}}
proc shiftcheck::write_bench {path top plan period window seed} {
    set chains [dict get $plan chains]
    set count [llength $chains]
    set longest 0
    foreach chain $chains {
        set longest [expr {max($longest, [dict get $chain length])}]
    }
    set cycles [expr {$longest + $window + 8}]
    set history 1
    while {$history < $longest + 4} {
        set history [expr {$history * 2}]
    }

    set period [expr {int(round($period))}]
    set fall [expr {$period / 2}]
    set sample [expr {($period * 5) / 8}]
    set check [expr {($period * 7) / 8}]

    set lines {}
    lappend lines "// Written by tools/shiftcheck; regenerated on every run" \
        "`timescale 1ps/1ps" \
        "module shiftcheck_bench;" \
        "  localparam int CHAINS = $count;" \
        "  localparam int CYCLES = $cycles;" \
        "  localparam int WINDOW = [expr {$cycles - $window}];" \
        "  localparam int MASK = [expr {$history - 1}];" \
        "  localparam int REPORT_LIMIT = 5;" \
        "" \
        "  logic clock = 1'b0;" \
        "  logic check_strobe = 1'b0;" \
        "  logic \[CHAINS-1:0\] scan_in = '0;" \
        "  wire \[CHAINS-1:0\] scan_out;" \
        "  logic \[30:0\] lfsr \[CHAINS\];" \
        "  logic \[MASK:0\] history \[CHAINS\];" \
        "  int stream_errors \[CHAINS\];" \
        "  int stream_checked \[CHAINS\];" \
        "  int state_errors \[CHAINS\];" \
        "  int state_checked \[CHAINS\];" \
        "  int cycle;" \
        ""

    # ports of the design
    set connections {}
    set number 0
    dict for {port entry} [dict get $plan ports] {
        lassign $entry direction msb lsb sources
        set signal port_$number
        incr number
        set width [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
        lappend lines "  wire $width$signal;"
        if {$direction eq "input"} {
            lappend lines "  assign $signal = [expr {[llength $sources] > 1 ? "\{[join $sources {, }]\}" : [lindex $sources 0]}];"
        }
        lappend connections ".[identifier $port]($signal)"
        dict set signals $port $signal
    }
    set index 0
    foreach chain $chains {
        lassign [dict get $chain scan_out] port bit
        set source [dict get $signals $port]
        if {$bit ne ""} {
            append source "\[$bit\]"
        }
        lappend lines "  assign scan_out\[$index\] = $source;"
        incr index
    }
    lappend lines "" "  [identifier $top] dut (" "    [join $connections ",\n    "]" "  );" ""

    lappend lines \
        "  function automatic bit expected(int chain, int age, bit flip);" \
        "    return history\[chain\]\[(cycle - age) & MASK\] ^ flip;" \
        "  endfunction" \
        "" \
        "  function automatic void state_miss(int chain, int element, bit value);" \
        "    state_errors\[chain\]++;" \
        "    if (state_errors\[chain\] <= REPORT_LIMIT)" \
        "      \$display(\"SHIFTCHECK STATE %0d %0d %0d %0d\", chain, element, cycle, value);" \
        "  endfunction" \
        ""

    # Element state checks, one block per chain. They sit outside the
    # initial block because Verilator cannot split a timed process, and one
    # 9,000-line coroutine takes a quarter of an hour to compile.
    set index 0
    foreach chain $chains {
        lappend lines "  always @(posedge check_strobe) begin"
        set checked 0
        set element 0
        foreach item [dict get $chain elements] {
            lassign $item reference age flip
            if {$reference ne ""} {
                lappend lines "    if ($reference !== expected($index, $age, 1'b$flip)) state_miss($index, $element, $reference);"
                incr checked
            }
            incr element
        }
        lappend lines "    state_checked\[$index\] += $checked;" "  end" ""
        incr index
    }

    # shift loop
    lappend lines "  initial begin"
    set index 0
    foreach chain $chains {
        lappend lines "    lfsr\[$index\] = 31'd[chain_seed $seed $index];"
        lappend lines "    stream_errors\[$index\] = 0; stream_checked\[$index\] = 0;" \
            "    state_errors\[$index\] = 0; state_checked\[$index\] = 0;"
        incr index
    }
    lappend lines \
        "    for (cycle = 0; cycle < CYCLES; cycle++) begin" \
        "      clock = 1'b1;" \
        "      #$fall clock = 1'b0;" \
        "      #[expr {$sample - $fall}];"
    set index 0
    foreach chain $chains {
        set length [dict get $chain length]
        lappend lines \
            "      if (cycle >= $length) begin" \
            "        stream_checked\[$index\]++;" \
            "        if (scan_out\[$index\] !== expected($index, $length, 1'b[dict get $chain flip])) begin" \
            "          stream_errors\[$index\]++;" \
            "          if (stream_errors\[$index\] <= REPORT_LIMIT)" \
            "            \$display(\"SHIFTCHECK STREAM %0d %0d %0d\", $index, cycle, scan_out\[$index\]);" \
            "        end" \
            "      end"
        incr index
    }
    lappend lines \
        "      for (int chain = 0; chain < CHAINS; chain++) begin" \
        "        lfsr\[chain\] = {lfsr\[chain\]\[29:0\], lfsr\[chain\]\[30\] ^ lfsr\[chain\]\[27\]};" \
        "        scan_in\[chain\] = lfsr\[chain\]\[0\];" \
        "        history\[chain\]\[cycle & MASK\] = lfsr\[chain\]\[0\];" \
        "      end" \
        "      #[expr {$check - $sample}];" \
        "      if (cycle >= WINDOW) begin" \
        "        check_strobe = 1'b1;" \
        "        #1 check_strobe = 1'b0;" \
        "        #[expr {$period - $check - 1}];" \
        "      end else begin" \
        "        #[expr {$period - $check}];" \
        "      end" \
        "    end" \
        "    for (int chain = 0; chain < CHAINS; chain++)" \
        "      \$display(\"SHIFTCHECK CHAIN %0d %0d %0d %0d %0d\", chain, stream_errors\[chain\]," \
        "        stream_checked\[chain\], state_errors\[chain\], state_checked\[chain\]);" \
        "    \$display(\"SHIFTCHECK END\");" \
        "    \$finish;" \
        "  end" \
        "endmodule"

    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
    return $cycles
}

proc shiftcheck::build_bench {work sources jobs optimize} {
    set objects [file join $work obj]
    file delete -force $objects
    set log [file join $work verilator.log]
    set command [list verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style \
        -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING -Wno-IMPLICIT \
        --x-assign unique --x-initial unique --timescale 1ps/1ps \
        --output-split 20000 --output-split-cfuncs 1000 \
        --top-module shiftcheck_bench -Mdir $objects -o shiftcheck_bench]
    # The run lasts well under a second, so optimising the model does not
    # pay: at 45,000 cells these settings took the build from about 126 s
    # to 96 s, most of it in Verilator's reordering and scheduling.
    if {$optimize eq "fast"} {
        lappend command -fno-reorder -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
    }
    lappend command {*}$sources
    if {[auto_execok verilator] eq ""} {
        return -code error -errorcode {SHIFTCHECK TOOL} "verilator is not on PATH"
    }
    if {[catch {exec {*}$command >& $log} message]} {
        set tail [exec tail -n 15 $log]
        return -code error -errorcode {SHIFTCHECK TOOL} "Verilator failed (see $log):\n$tail"
    }
    set binary [file join $objects shiftcheck_bench]
    if {![file executable $binary]} {
        return -code error -errorcode {SHIFTCHECK TOOL} "Verilator made no binary (see $log)"
    }
    return $binary
}

proc shiftcheck::run_bench {work binary seed} {
    set log [file join $work bench.log]
    set status [catch {exec $binary +verilator+rand+reset+2 +verilator+seed+[expr {$seed % 1000000 + 1}] >& $log} message]
    set results [dict create chains {} stream {} state {} finished 0]
    foreach line [split [read_text $log] "\n"] {
        if {![string match "SHIFTCHECK *" $line]} {
            continue
        }
        set fields [lrange $line 1 end]
        switch -- [lindex $fields 0] {
            CHAIN {
                lassign [lrange $fields 1 end] chain stream_errors stream_checked state_errors state_checked
                dict set results chains $chain [list $stream_errors $stream_checked $state_errors $state_checked]
            }
            STREAM {
                dict lappend results stream [lindex $fields 1] [lrange $fields 2 end]
            }
            STATE {
                dict lappend results state [lindex $fields 1] [lrange $fields 2 end]
            }
            END {
                dict set results finished 1
            }
        }
    }
    if {$status != 0 || ![dict get $results finished]} {
        return -code error -errorcode {SHIFTCHECK TOOL} "the testbench did not finish (see $log)"
    }
    return $results
}
