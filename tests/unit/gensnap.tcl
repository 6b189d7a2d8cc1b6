# Snapshot builder and cases: tclsh gensnap.tcl tests/cases/planner

namespace eval gs {
    variable suffix _ASAP7_75t_R
    variable seed 1
}

# Kit cells
# Figures are the slow-corner Liberty values of the RVT libraries, sizes
# from the 1x LEF. Delay figures are at a mid slew and a light load.
proc gs::library_lines {} {
    variable suffix
    set s $suffix
    set lines {}
    foreach {cell area width} {
        SDFHx1 0.3645 1350  SDFLx1 0.3645 1350  DFFASRHQNx1 0.37908 1404
        DLLx1 0.2187 810  DHLx1 0.2187 810  ICGx1 0.26244 972
        INVx1 0.04374 162  BUFx2 0.0729 270  AND2x2 0.08748 324  AO22x1 0.08748 324
        HB1xp67 0.05832 216  HB2xp67 0.0729 270  HB3xp67 0.08748 324  HB4xp67 0.10206 378
        TIELOx1 0.04374 162  TIEHIx1 0.04374 162
    } {
        lappend lines "libcell $cell$s $area $width 270 core"
    }
    foreach {cell si se clk} {SDFHx1 0.543742 1.02328 0.448234 SDFLx1 0.520578 1.28123 0.428378} {
        lappend lines "lpin $cell$s CLK input clock cap=$clk max_slew=320"
        lappend lines "lpin $cell$s D input cap=0.51 max_slew=320"
        lappend lines "lpin $cell$s SE input cap=$se max_slew=320"
        lappend lines "lpin $cell$s SI input cap=$si max_slew=320"
        lappend lines "lpin $cell$s QN output function=\"IQN\" max_cap=46.08"
    }
    lappend lines "lseq SDFHx1$s ff state=IQN clocked_on=\"CLK\" next_state=\"(!D * !SE) + (!D * !SI) + (SE * !SI)\""
    lappend lines "lseq SDFLx1$s ff state=IQN clocked_on=\"!CLK\" next_state=\"(!D * !SE) + (!D * !SI) + (SE * !SI)\""
    lappend lines "lpin DFFASRHQNx1$s CLK input clock cap=0.433982 max_slew=320"
    lappend lines "lpin DFFASRHQNx1$s D input cap=0.527811 max_slew=320"
    lappend lines "lpin DFFASRHQNx1$s RESETN input cap=0.704025 max_slew=320"
    lappend lines "lpin DFFASRHQNx1$s SETN input cap=1.02641 max_slew=320"
    lappend lines "lpin DFFASRHQNx1$s QN output function=\"IQN\" max_cap=46.08"
    lappend lines "lseq DFFASRHQNx1$s ff state=IQN clocked_on=\"CLK\" next_state=\"!D\" clear=\"!SETN\" preset=\"!RESETN\""
    foreach {cell enable} {DLLx1 !CLK DHLx1 CLK} {
        lappend lines "lpin $cell$s CLK input clock cap=0.45 max_slew=320"
        lappend lines "lpin $cell$s D input cap=0.52 max_slew=320"
        lappend lines "lpin $cell$s Q output function=\"IQ\" max_cap=46.08"
        lappend lines "lseq $cell$s latch state=IQ enable=\"$enable\" data_in=\"D\""
    }
    lappend lines "lpin ICGx1$s CLK input clock cap=2.0635 max_slew=320"
    lappend lines "lpin ICGx1$s ENA input cap=0.399692 max_slew=320"
    lappend lines "lpin ICGx1$s SE input cap=0.401228 max_slew=320"
    lappend lines "lpin ICGx1$s GCLK output max_cap=46.08"
    lappend lines "lseq ICGx1$s clock_gate type=latch_posedge_precontrol clock=CLK enable=ENA test=SE out=GCLK"
    foreach {cell function cap maxcap} {
        INVx1 !A 0.578766 46.08  BUFx2 A 0.5065 92.16
        HB1xp67 A 0.30292 23.04  HB2xp67 A 0.453659 23.04
        HB3xp67 A 0.568097 23.04  HB4xp67 A 0.676896 23.04
    } {
        lappend lines "lpin $cell$s A input cap=$cap max_slew=320"
        lappend lines "lpin $cell$s Y output function=\"$function\" max_cap=$maxcap"
    }
    lappend lines "lpin AND2x2$s A input cap=0.447496 max_slew=320"
    lappend lines "lpin AND2x2$s B input cap=0.490388 max_slew=320"
    lappend lines "lpin AND2x2$s Y output function=\"(A * B)\" max_cap=92.16"
    foreach pin {A1 A2 B1 B2} { lappend lines "lpin AO22x1$s $pin input cap=0.5 max_slew=320" }
    lappend lines "lpin AO22x1$s Y output function=\"((A1 * A2) + (B1 * B2))\" max_cap=46.08"
    lappend lines "lpin TIELOx1$s L output function=\"0\""
    lappend lines "lpin TIEHIx1$s H output function=\"1\""
    foreach {cell slow fast cap} {
        BUFx2 36 19 0.51  HB1xp67 32 16 0.30  HB2xp67 46 23 0.45
        HB3xp67 62 31 0.57  HB4xp67 80 40 0.68  INVx1 21 11 0.58
    } {
        lappend lines "ldelay $cell$s $slow $fast $cap"
    }
    return $lines
}

# Pin directions and capacitances of the kit cells, for the builder
proc gs::pin_info {cell pin} {
    variable pinTable
    if {![info exists pinTable]} {
        foreach line [library_lines] {
            if {[lindex $line 0] ne "lpin"} continue
            set cap 0
            regexp {cap=([0-9.]+)} $line - cap
            set pinTable([lindex $line 1],[lindex $line 2]) [list [lindex $line 3] $cap]
        }
    }
    if {![info exists pinTable($cell,$pin)]} { error "no pin $cell $pin" }
    return $pinTable($cell,$pin)
}

# Builder state

proc gs::begin {design stage {size 150000}} {
    variable state
    array unset state
    set state(design) $design
    set state(stage) $stage
    set state(size) $size
    set state(insts) {}
    set state(nets) {}
    set state(ports) {}
    set state(tail) {}
    set state(timing) {}
    set state(note) ""
    set state(drive) 1
    return
}

proc gs::note {text} {
    variable state
    set state(note) $text
}

proc gs::full {cell} {
    variable suffix
    if {[string match *_ASAP7_75t_* $cell]} { return $cell }
    return $cell$suffix
}

proc gs::net {name {type signal}} {
    variable state
    if {![info exists state(net,$name)]} {
        set state(net,$name) [dict create type $type driver {} loads {}]
        lappend state(nets) $name
    } elseif {$type ne "signal"} {
        dict set state(net,$name) type $type
    }
    return $name
}

proc gs::inst {name cell x y {status placed} {flags {}}} {
    variable state
    set state(inst,$name) [list [full $cell] $x $y $status $flags]
    lappend state(insts) $name
    return $name
}

proc gs::pin {inst pin net} {
    variable state
    net $net
    if {$inst eq "@"} {
        set drives [expr {[dict get $state(port,$pin) dir] eq "input"}]
    } else {
        set drives [expr {[lindex [pin_info [lindex $state(inst,$inst) 0] $pin] 0] eq "output"}]
    }
    if {$drives} {
        if {[dict get $state(net,$net) driver] ne ""} { error "net $net has two drivers" }
        dict set state(net,$net) driver [list $inst $pin]
    } else {
        dict lappend state(net,$net) loads $inst $pin
    }
    set state(pin,$inst,$pin) $net
}

# Moves a connected pin to another net
proc gs::repin {inst pin net} {
    variable state
    set old $state(pin,$inst,$pin)
    set info $state(net,$old)
    if {[dict get $info driver] eq [list $inst $pin]} {
        dict set state(net,$old) driver {}
    } else {
        set loads {}
        foreach {i p} [dict get $info loads] {
            if {$i ne $inst || $p ne $pin} { lappend loads $i $p }
        }
        dict set state(net,$old) loads $loads
    }
    unset state(pin,$inst,$pin)
    pin $inst $pin $net
}

proc gs::port {name dir x y {type signal} {netName ""}} {
    variable state
    if {$netName eq ""} { set netName $name }
    set state(port,$name) [dict create dir $dir x $x y $y]
    lappend state(ports) $name
    net $netName $type
    pin @ $name $netName
    return $netName
}

proc gs::line {text} {
    variable state
    lappend state(tail) $text
}

proc gs::timing {text} {
    variable state
    lappend state(timing) $text
}

# Scan ports, scan enable, test mode, tie cells and the spec lines that go
# with them. The scan ports sit in pairs along the south edge.
proc gs::scan_setup {chains {period 10000} {edge south}} {
    variable state
    set size $state(size)
    set pitch [expr {min(6000, ($size - 20000) / max(1, $chains))}]
    set ins {}
    set outs {}
    for {set i 0} {$i < $chains} {incr i} {
        set along [expr {10000 + $i * $pitch}]
        if {$edge eq "south"} {
            set in [list $along 0]
            set out [list [expr {$along + 1000}] 0]
            set tie [list [expr {$along + 1000}] 1080]
        } else {
            set in [list 0 $along]
            set out [list 0 [expr {$along + 1080}]]
            set tie [list 1080 [expr {$along + 1080}]]
        }
        port scan_in\[$i\] input {*}$in scan
        inst u_tie_so_$i TIELOx1 {*}$tie
        net scan_out_tie_$i tieoff
        pin u_tie_so_$i L scan_out_tie_$i
        port scan_out\[$i\] output {*}$out tieoff scan_out_tie_$i
        lappend ins scan_in\[$i\]
        lappend outs scan_out\[$i\]
    }
    port scan_en input 2000 0 scan
    port test_mode input 3000 0 signal
    inst u_tie_si TIELOx1 [expr {$size / 2}] [expr {$size / 2}]
    net scan_si_tie tieoff
    pin u_tie_si L scan_si_tie
    line "spec chains $chains"
    line "spec scan_in [join $ins { }]"
    line "spec scan_out [join $outs { }]"
    line "spec scan_enable scan_en"
    line "spec test_mode test_mode"
    line "spec case test_mode 1"
    line "spec shift_period $period"
}

proc gs::clock_port {name period x y} {
    port $name input $x $y clock
    line "clock $name $period $name"
    return $name
}

# A scan flop with SE on scan enable, SI tied low and QN on a net of its own
proc gs::flop {name cell x y clockNet {dNet ""} {enableNet scan_en}} {
    inst $name $cell $x $y
    pin $name CLK $clockNet
    pin $name SE $enableNet
    pin $name SI scan_si_tie
    pin $name QN ${name}_qn
    if {$dNet ne ""} { pin $name D $dNet }
    return ${name}_qn
}

# A single-input cell from one net to a new one
proc gs::gate {name cell x y input output} {
    inst $name $cell $x $y
    pin $name A $input
    pin $name Y $output
    return $output
}

# Writer
# Slack and drive lines are added for every flop output unless turned off.
proc gs::write {path} {
    variable state
    set out [open $path w]
    puts $out "# generated by tests/unit/gensnap.tcl"
    if {$state(note) ne ""} { puts $out "# $state(note)" }
    puts $out "alnasl-snapshot 1"
    puts $out "design $state(design)"
    puts $out "stage $state(stage)"
    puts $out "dbu 1000"
    set size $state(size)
    puts $out "die 0 0 $size $size"
    puts $out "core 1080 1080 [expr {$size - 1080}] [expr {$size - 1080}]"
    puts $out [expr {[info exists state(row)] ? $state(row) : "row 270 54"}]
    puts $out "wire_rc 32.3 0.173"
    foreach line [library_lines] { puts $out $line }
    if {[info exists state(library)]} { foreach line $state(library) { puts $out $line } }
    foreach name $state(ports) {
        set info $state(port,$name)
        puts $out "port $name [dict get $info dir] [dict get $info x] [dict get $info y] $state(pin,@,$name)"
    }
    foreach name $state(insts) {
        lassign $state(inst,$name) cell x y status flags
        set orient [expr {[string match fakeram* $cell] ? "R0" : "N"}]
        set text [string trimright "inst $name $cell $x $y $orient $status"]
        if {$flags ne ""} { append text " " [join $flags " "] }
        puts $out $text
    }
    foreach name $state(nets) {
        set info $state(net,$name)
        set driver [dict get $info driver]
        if {$driver eq ""} { set driver {- -} }
        puts $out "net $name [dict get $info type] [join [concat $driver [dict get $info loads]] { }]"
    }
    foreach line $state(tail) { puts $out $line }
    if {$state(drive)} {
        foreach name $state(insts) {
            set cell [lindex $state(inst,$name) 0]
            if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
            if {![info exists state(pin,$name,QN)]} continue
            set load 0.0
            foreach {inst pin} [dict get $state(net,$state(pin,$name,QN)) loads] {
                if {$inst eq "@"} continue
                set load [expr {$load + [lindex [pin_info [lindex $state(inst,$inst) 0] $pin] 1]}]
            }
            set slew [expr {round(20 + 13.6 * $load)}]
            puts $out "slack $name QN [slack_of $name]"
            puts $out [format "drive %s QN %.2f 46.08 %d 320" $name $load $slew]
        }
    }
    foreach line $state(timing) { puts $out $line }
    close $out
}

# Functional slack spread over 150 to 449 ps by a hash of the name, so that
# only the few flops near the lowest value are protected
proc gs::slack_of {name} {
    variable state
    if {[info exists state(slack,$name)]} { return $state(slack,$name) }
    set hash 7
    foreach ch [split $name ""] {
        set hash [expr {($hash * 31 + [scan $ch %c]) % 1000003}]
    }
    return [expr {150 + $hash % 300}]
}

# Deterministic pseudo-random numbers (a 31-bit linear congruential generator)
proc gs::srand {value} {
    variable seed
    set seed [expr {$value & 0x7fffffff}]
}

proc gs::rand {limit} {
    variable seed
    set seed [expr {(1103515245 * $seed + 12345) & 0x7fffffff}]
    return [expr {($seed >> 8) % $limit}]
}

# Random distinct legal slots for COUNT cells inside a box (dbu)
proc gs::slots {count x0 y0 x1 y1} {
    set result {}
    array set used {}
    set columns [expr {($x1 - $x0 - 1350) / 1404}]
    set rows [expr {($y1 - $y0 - 270) / 270}]
    if {$columns * $rows < $count} { error "box too small for $count cells" }
    while {[llength $result] < $count} {
        set column [rand $columns]
        set row [rand $rows]
        if {[info exists used($column,$row)]} continue
        set used($column,$row) 1
        set x [expr {$x0 + $column * 1404}]
        set x [expr {$x - $x % 54}]
        set y [expr {$y0 + $row * 270}]
        set y [expr {1080 + (($y - 1080) / 270) * 270}]
        lappend result [list $x $y]
    }
    return $result
}

# Placement helpers
# A row of flops from (x, y) to the east, one slot apart
proc gs::flop_row {prefix count cell x y clockNet} {
    set names {}
    for {set i 0} {$i < $count} {incr i} {
        set name $prefix\[$i\]
        flop $name $cell [expr {$x + $i * 1404}] $y $clockNet
        lappend names $name
    }
    return $names
}

# Built chains for a post-tree snapshot: ELEMENTS is a list of
# {inst inPin outPin bits}; SI pins and the scan-out port are moved onto the
# chain and the chain and elem lines are added.
proc gs::built_chain {id elements} {
    variable state
    set net scan_in\[$id\]
    line "chain $id scan_in\[$id\] scan_out\[$id\]"
    foreach element $elements {
        lassign $element inst inPin outPin bits
        if {[info exists state(pin,$inst,$inPin)]} {
            repin $inst $inPin $net
        } else {
            pin $inst $inPin $net
        }
        set net $state(pin,$inst,$outPin)
        line "elem $id $inst $inPin $outPin $bits"
    }
    repin @ scan_out\[$id\] $net
}

# Shift-view figures of one element
proc gs::shift_figures {inst clockPin fast slow {clk2q {41 87}} {inPin SI} {hold 6} {setup 38}} {
    timing "arrival $inst $clockPin $fast $slow"
    timing "clk2q $inst [join $clk2q { }]"
    timing "hold $inst $inPin $hold"
    timing "setup $inst $inPin $setup"
}

# Cases
# Each proc builds one snapshot; gs::cases lists them by file name.

proc gs::case_sync2 {} {
    begin sync2 place
    note "two-stage synchronizer from the transmit clock into the core clock"
    scan_setup 2
    clock_port clk_core 800 0 60000
    clock_port clk_tx 1000 0 90000
    line "async_clocks clk_core clk_tx"
    line "spec mix_all"
    flop_row tx_data 4 SDFHx1 40000 90180 clk_tx
    flop tx_src SDFHx1 45616 90180 clk_tx
    gate u_sync_inv0 INVx1 48000 75060 tx_src_qn sync_d0
    flop u_sync.stage1 SDFHx1 48600 75060 clk_core sync_d0
    gate u_sync_inv1 INVx1 50000 75060 u_sync.stage1_qn sync_d1
    flop u_sync.stage2 SDFHx1 50400 75060 clk_core sync_d1
    flop_row core_reg 6 SDFHx1 40000 60210 clk_core
    inst u_use AND2x2 52000 75060
    pin u_use A u_sync.stage2_qn
    pin u_use B core_reg\[0\]_qn
    pin u_use Y sync_used
    pin core_reg\[1\] D sync_used
    gate u_core_inv INVx1 47000 60210 core_reg\[0\]_qn core_d2
    pin core_reg\[2\] D core_d2
    # receive and core are timed together, so this crossing is no synchronizer
    clock_port clk_rx 1000 0 100000
    flop_row rx_reg 2 SDFHx1 40000 99900 clk_rx
    gate u_rx_inv INVx1 48000 60210 rx_reg\[0\]_qn core_d4
    pin core_reg\[4\] D core_d4
}

proc gs::case_sync3 {} {
    begin sync3 place
    note "three-stage synchronizer from the transmit clock into the core clock"
    scan_setup 2
    clock_port clk_core 800 0 60000
    clock_port clk_tx 1000 0 90000
    line "async_clocks clk_tx clk_core"
    line "spec mix_all"
    flop_row tx_data 4 SDFHx1 40000 90180 clk_tx
    flop tx_src SDFHx1 45616 90180 clk_tx
    set net tx_src_qn
    for {set stage 1} {$stage <= 3} {incr stage} {
        set x [expr {46000 + $stage * 2808}]
        gate u_sync3_inv$stage INVx1 [expr {$x - 324}] 75060 $net sync3_d$stage
        set net [flop u_sync3.stage$stage SDFHx1 $x 75060 clk_core sync3_d$stage]
    }
    flop_row core_reg 6 SDFHx1 40000 60210 clk_core
    inst u_use AND2x2 56000 75060
    pin u_use A $net
    pin u_use B core_reg\[0\]_qn
    pin u_use Y sync_used
    pin core_reg\[1\] D sync_used
    # four flops in a row: the fourth is an ordinary flop
    flop tx_src4 SDFHx1 47020 90180 clk_tx
    set net tx_src4_qn
    for {set stage 1} {$stage <= 4} {incr stage} {
        set x [expr {46000 + $stage * 2808}]
        gate u_sync4_inv$stage INVx1 [expr {$x - 324}] 77490 $net sync4_d$stage
        set net [flop u_sync4.stage$stage SDFHx1 $x 77490 clk_core sync4_d$stage]
    }
    # a first stage whose output also feeds logic has no second stage
    flop tx_src5 SDFHx1 48424 90180 clk_tx
    gate u_sync5_inv1 INVx1 48000 79920 tx_src5_qn sync5_d1
    flop u_sync5.stage1 SDFHx1 48600 79920 clk_core sync5_d1
    gate u_sync5_inv2 INVx1 50000 79920 u_sync5.stage1_qn sync5_d2
    flop u_sync5.stage2 SDFHx1 50400 79920 clk_core sync5_d2
    inst u_sync5_use AND2x2 52000 79920
    pin u_sync5_use A u_sync5.stage1_qn
    pin u_sync5_use B core_reg\[2\]_qn
    pin u_sync5_use Y sync5_used
    pin core_reg\[3\] D sync5_used
}

proc gs::case_reset_sync {} {
    begin reset_sync place
    note "reset synchronizer on an asynchronous input, next to a timed input register"
    scan_setup 2
    clock_port clk_core 800 0 60000
    port rst_core_n input 0 70000
    port cfg_in input 0 50000
    line "async_input rst_core_n"
    line "spec mix_all"
    gate u_rst_buf BUFx2 20000 70200 rst_core_n rst_d0
    flop u_rst_sync.stage1 SDFHx1 21000 70200 clk_core rst_d0
    gate u_rst_inv INVx1 22500 70200 u_rst_sync.stage1_qn rst_d1
    flop u_rst_sync.stage2 SDFHx1 23000 70200 clk_core rst_d1
    flop_row core_reg 6 SDFHx1 20000 60210 clk_core
    inst u_rst_use AND2x2 25000 70200
    pin u_rst_use A u_rst_sync.stage2_qn
    pin u_rst_use B core_reg\[0\]_qn
    pin u_rst_use Y rst_used
    pin core_reg\[3\] D rst_used
    gate u_cfg_inv INVx1 20000 50220 cfg_in cfg_d
    flop cfg_reg SDFHx1 20500 50220 clk_core cfg_d
    # reset synchronizer of flops with an asynchronous reset and D tied high
    inst u_tie_rst TIEHIx1 20000 80190
    pin u_tie_rst H rst_tie_hi
    inst u_arst.stage1 DFFASRHQNx1 20500 80190
    pin u_arst.stage1 CLK clk_core
    pin u_arst.stage1 D rst_tie_hi
    pin u_arst.stage1 RESETN rst_core_n
    pin u_arst.stage1 SETN rst_tie_hi
    pin u_arst.stage1 QN arst_q1
    gate u_arst_inv INVx1 22000 80190 arst_q1 arst_d2
    inst u_arst.stage2 DFFASRHQNx1 22500 80190
    pin u_arst.stage2 CLK clk_core
    pin u_arst.stage2 D arst_d2
    pin u_arst.stage2 RESETN rst_core_n
    pin u_arst.stage2 SETN rst_tie_hi
    pin u_arst.stage2 QN arst_q2
    # reset from a timed port, so no synchronizer
    inst u_cfg_rst DFFASRHQNx1 26000 80190
    pin u_cfg_rst CLK clk_core
    pin u_cfg_rst D rst_tie_hi
    pin u_cfg_rst RESETN cfg_in
    pin u_cfg_rst SETN rst_tie_hi
    pin u_cfg_rst QN cfg_rst_q
    # a flop reset by the synchronized reset has no scan twin
    inst u_arst_user DFFASRHQNx1 24000 80190
    pin u_arst_user CLK clk_core
    pin u_arst_user D core_reg\[4\]_qn
    pin u_arst_user RESETN arst_q2
    pin u_arst_user SETN rst_tie_hi
    pin u_arst_user QN arst_user_q
}

proc gs::case_input_register {} {
    begin input_register place
    note "receive input registers fed from a port timed on the receive clock"
    scan_setup 2
    clock_port clk_core 800 0 60000
    clock_port clk_rx 1000 0 100000
    port rx_data input 0 95000
    port rx_valid input 0 96000
    line "async_clocks clk_core clk_rx"
    line "async_input rx_valid"
    line "spec mix_all"
    gate u_rx_inv0 INVx1 20000 95040 rx_data rx_d0
    set net [flop rx_in SDFHx1 20500 95040 clk_rx rx_d0]
    gate u_rx_inv1 INVx1 22000 95040 $net rx_d1
    set net [flop rx_in2 SDFHx1 22500 95040 clk_rx rx_d1]
    gate u_rx_inv2 INVx1 24000 95040 $net rx_d2
    flop rx_in3 SDFHx1 24500 95040 clk_rx rx_d2
    gate u_rxv_inv0 INVx1 20000 96120 rx_valid rxv_d0
    set net [flop u_rxv_sync.stage1 SDFHx1 20500 96120 clk_rx rxv_d0]
    gate u_rxv_inv1 INVx1 22000 96120 $net rxv_d1
    flop u_rxv_sync.stage2 SDFHx1 22500 96120 clk_rx rxv_d1
    flop_row rx_reg 4 SDFHx1 20000 97200 clk_rx
    flop_row core_reg 4 SDFHx1 20000 60210 clk_core
    inst u_rxv_use AND2x2 25000 96120
    pin u_rxv_use A u_rxv_sync.stage2_qn
    pin u_rxv_use B rx_reg\[1\]_qn
    pin u_rxv_use Y rxv_used
    pin rx_reg\[2\] D rxv_used
}

# Flops behind clock inverters at both class boundaries: SDFHx1 on an
# inverted clock is a fall class, SDFLx1 on an inverted clock a rise class
proc gs::case_clock_inverter {} {
    begin clock_inverter place
    note "class boundaries whose launching flops sit behind clock inverters"
    scan_setup 2
    clock_port clk_tx 1000 0 40000
    clock_port clk_rx 1000 0 50000
    clock_port clk_core 800 0 90000
    clock_port clk_aux 800 0 100000
    line "spec mix 0 clk_tx/fall clk_rx/fall"
    line "spec mix 1 clk_core/rise clk_aux/rise"
    set y 40230
    foreach {domain cell} {tx SDFHx1 rx SDFHx1 core SDFLx1 aux SDFLx1} {
        gate u_${domain}_ckinv INVx1 9000 $y clk_$domain clk_${domain}_n
        net clk_${domain}_n clock
        flop_row ${domain}_n 3 $cell 10000 $y clk_${domain}_n
        incr y 10260
        if {$domain eq "rx"} { set y 90180 }
    }
}

proc gs::case_lockup_rules {} {
    begin lockup_rules place
    note "one chain over two fall classes and two rise classes of four clocks"
    scan_setup 1
    clock_port clk_rx 1000 0 30000
    clock_port clk_aux 800 0 50000
    clock_port clk_core 800 0 70000
    clock_port clk_tx 1000 0 90000
    line "spec mix_all"
    flop_row rx_f 4 SDFLx1 20000 30240 clk_rx
    flop_row aux_f 4 SDFLx1 20000 50220 clk_aux
    flop_row core_r 4 SDFHx1 20000 70200 clk_core
    flop_row tx_r 4 SDFHx1 20000 90180 clk_tx
}

proc gs::case_lockup_multi {} {
    begin lockup_multi place
    note "five classes of three clocks mixed freely over four chains"
    scan_setup 4
    clock_port clk_core 800 0 30000
    clock_port clk_tx 1000 0 70000
    clock_port clk_rx 1000 0 110000
    line "spec mix_all"
    srand 7
    set y 20250
    foreach {prefix count cell clock} {
        core_r 9 SDFHx1 clk_core  core_f 5 SDFLx1 clk_core  tx_r 7 SDFHx1 clk_tx
        rx_r 6 SDFHx1 clk_rx  rx_f 4 SDFLx1 clk_rx
    } {
        set i 0
        foreach slot [slots $count 20000 $y 60000 [expr {$y + 8100}]] {
            flop $prefix\[$i\] $cell {*}$slot $clock
            incr i
        }
        incr y 21600
    }
}

proc gs::case_reasons {} {
    begin reasons place
    note "one flop for each off-chain reason among ordinary core flops"
    scan_setup 2
    clock_port clk_core 800 0 60000
    port rst_n input 0 65000
    line "spec mix_all"
    line "spec dont_touch dt_spec \"analog trim\""
    line "spec exclude excl \"read by the debug port only\""
    line "spec synchronizer listed_sync"
    flop_row n 6 SDFHx1 20000 60210 clk_core
    inst dt_flag SDFHx1 30000 60210 placed dont_touch
    pin dt_flag CLK clk_core
    pin dt_flag SE scan_en
    pin dt_flag SI scan_si_tie
    pin dt_flag QN dt_flag_qn
    flop dt_spec SDFHx1 31404 60210 clk_core
    flop excl SDFHx1 32808 60210 clk_core
    flop listed_sync SDFHx1 34212 60210 clk_core
    inst u_tie_set TIEHIx1 35000 60480
    pin u_tie_set H set_tie
    inst async_rst DFFASRHQNx1 35500 60480
    pin async_rst CLK clk_core
    pin async_rst RESETN rst_n
    pin async_rst SETN set_tie
    pin async_rst QN async_rst_qn
    flop div SDFHx1 20000 62910 clk_core div_d
    gate u_div_inv INVx1 21500 62910 div_qn div_d
    net div_qn clock
    flop_row div_child 2 SDFHx1 22000 62910 div_qn
    gate u_tm_inv INVx1 20000 63180 test_mode test_mode_n
    inst u_clock_and AND2x2 20400 63180
    pin u_clock_and A clk_core
    pin u_clock_and B test_mode_n
    pin u_clock_and Y clk_stopped
    net clk_stopped clock
    flop_row gated_off 2 SDFHx1 21000 63180 clk_stopped
    inst u_tie_se TIELOx1 20000 63450
    pin u_tie_se L se_tie
    flop se_tied SDFHx1 20500 63450 clk_core {} se_tie
    inst u_se_and AND2x2 22000 63450
    pin u_se_and A scan_en
    pin u_se_and B n\[0\]_qn
    pin u_se_and Y se_func
    flop se_func SDFHx1 22500 63450 clk_core {} se_func
    # a dont_touch clock gate with its test pin tied low may not be opened
    inst u_icg_dt ICGx1 20000 63720 placed dont_touch
    pin u_icg_dt CLK clk_core
    pin u_icg_dt ENA n\[1\]_qn
    pin u_icg_dt SE se_tie
    pin u_icg_dt GCLK gclk_dt
    net gclk_dt clock
    flop_row gate_closed 2 SDFHx1 21000 63720 gclk_dt
    # excluded wins over dont_touch
    inst excl_dt SDFHx1 24000 63720 placed dont_touch
    pin excl_dt CLK clk_core
    pin excl_dt SE scan_en
    pin excl_dt SI scan_si_tie
    pin excl_dt QN excl_dt_qn
    line "spec exclude excl_dt \"spare register\""
    # a clock mux that selects clk_core in test mode and the divided clock otherwise
    inst u_clock_mux AO22x1 20000 63990
    pin u_clock_mux A1 clk_core
    pin u_clock_mux A2 test_mode
    pin u_clock_mux B1 div_qn
    pin u_clock_mux B2 test_mode_n
    pin u_clock_mux Y clk_muxed
    net clk_muxed clock
    flop_row muxed 2 SDFHx1 21000 63990 clk_muxed
    # a clock from a port that no clock line names
    port ext_clk input 0 70000
    flop ext_q SDFHx1 20000 64260 ext_clk
    # scan enable through a buffer of the placed enable tree
    gate u_se_buf BUFx2 23000 64260 scan_en se_buffered
    flop se_buf_q SDFHx1 23500 64260 clk_core {} se_buffered
    # names with a wildcard
    flop_row dbg_q 2 SDFHx1 22000 64260 clk_core
    line "spec exclude dbg_q* \"debug capture\""
}

proc gs::case_clock_gates {} {
    begin clock_gates place
    note "clock gates with test pins tied low, on test mode, on scan enable and on logic"
    scan_setup 2
    clock_port clk_core 800 0 60000
    line "spec mix_all"
    flop_row n 4 SDFHx1 20000 60210 clk_core
    inst u_tie_icg TIELOx1 20000 62640
    pin u_tie_icg L icg_se_tie
    set y 62910
    foreach {gate clockNet enable test} {
        u_icg_a clk_core n[0]_qn icg_se_tie
        u_icg_b gclk_u_icg_a n[1]_qn icg_se_tie
        u_icg_tm clk_core n[2]_qn test_mode
        u_icg_se clk_core n[3]_qn scan_en
        u_icg_fn clk_core n[0]_qn n[1]_qn
    } {
        inst $gate ICGx1 20000 $y
        pin $gate CLK $clockNet
        pin $gate ENA $enable
        pin $gate SE $test
        pin $gate GCLK gclk_$gate
        net gclk_$gate clock
        flop_row [string range $gate 6 end]_q 3 SDFHx1 21000 $y gclk_$gate
        incr y 270
    }
}

# The scan-enable port drives the flow's input buffer, which feeds a buffer
# for each half of the core. Three gates with test pins tied low: one in each
# half, and one beside the input buffer and a buffer that serves only an
# excluded flop, neither of which drives an SE pin of a chained flop.
proc gs::case_enable_tree {} {
    begin enable_tree place 60000
    note "clock gates and a placed scan-enable tree: input buffer, a buffer for each half, one for an excluded flop"
    scan_setup 2
    clock_port clk_core 800 0 30000
    line "spec mix_all"
    line "spec exclude dbg_q \"read by the debug port only\""
    gate u_se_in BUFx2 2052 1080 scan_en se_in
    gate u_se_west BUFx2 14040 24840 se_in se_west
    gate u_se_east BUFx2 44010 24840 se_in se_east
    gate u_se_dbg BUFx2 30510 11070 se_in se_dbg
    flop dbg_q SDFHx1 31050 11070 clk_core {} se_dbg
    inst u_tie_icg TIELOx1 30000 1350
    pin u_tie_icg L icg_se_tie
    foreach {gate x y enable side} {
        u_icg_west 12042 30240 dbg_q_qn west
        u_icg_east 45036 30240 dbg_q_qn east
        u_icg_mid 32022 11340 dbg_q_qn east
    } {
        inst $gate ICGx1 $x $y
        pin $gate CLK clk_core
        pin $gate ENA $enable
        pin $gate SE icg_se_tie
        pin $gate GCLK gclk_$gate
        net gclk_$gate clock
        set names {}
        for {set i 0} {$i < 3} {incr i} {
            lappend names [flop [string range $gate 6 end]_q\[$i\] SDFHx1 [expr {$x + 1404 * ($i + 1)}] [expr {$y + 270}] gclk_$gate {} se_$side]
        }
    }
    foreach {prefix x side} {w 8046 west e 40014 east} {
        for {set i 0} {$i < 4} {incr i} {
            flop ${prefix}_q\[$i\] SDFHx1 [expr {$x + 1404 * $i}] 20250 clk_core {} se_$side
        }
    }
}

# Post-tree cases
# The chains are already built. A latch into a later transmit flop and a
# fall-to-rise hop both have about half a period of hold margin.
proc gs::case_hold_edges {} {
    begin hold_edges cts
    note "pass 2: a core lockup latch into transmit flops 300 ps later, and a fall-to-rise hop"
    scan_setup 2
    clock_port clk_core 800 0 30000
    clock_port clk_tx 1000 0 40000
    clock_port clk_rx 1000 0 50000
    line "async_clocks clk_core clk_tx"
    line "async_clocks clk_core clk_rx"
    line "spec mix_all"
    flop c0 SDFHx1 40000 30240 clk_core
    inst scan_lockup_0_1 DLLx1 41404 30240
    pin scan_lockup_0_1 CLK clk_core
    pin scan_lockup_0_1 Q scan_net_0_1
    flop t0 SDFHx1 44000 30240 clk_tx
    flop t1 SDFHx1 45404 30240 clk_tx
    flop r0 SDFLx1 40000 35100 clk_rx
    flop c1 SDFHx1 41404 35100 clk_core
    built_chain 0 {{c0 SI QN 1} {scan_lockup_0_1 D Q 0} {t0 SI QN 1} {t1 SI QN 1}}
    built_chain 1 {{r0 SI QN 1} {c1 SI QN 1}}
    shift_figures c0 CLK 100 150
    shift_figures scan_lockup_0_1 CLK 104 155 {35 70} D 8 30
    shift_figures t0 CLK 404 560
    shift_figures t1 CLK 406 562
    shift_figures r0 CLK 150 210
    shift_figures c1 CLK 450 600
}

# Two flops whose SI hold time is larger than any skew can pay for, so
# neither order reaches the hold target and a delay cell is needed
proc gs::case_hold_fix {} {
    begin hold_fix cts
    note "pass 2: a hop that no order can fix, so it needs a delay cell"
    scan_setup 1
    clock_port clk_core 800 0 30000
    line "spec mix_all"
    flop h0 SDFHx1 40000 30240 clk_core
    flop h1 SDFHx1 46000 30240 clk_core
    built_chain 0 {{h0 SI QN 1} {h1 SI QN 1}}
    shift_figures h0 CLK 100 150 {41 87} SI 80
    shift_figures h1 CLK 120 170 {41 87} SI 80
    # the worst functional slack is elsewhere, so neither flop is protected
    variable state
    set state(slack,h0) 300
    set state(slack,h1) 300
    port func_in input 0 60000
    gate u_logic INVx1 20000 60210 func_in logic_out
    timing "slack u_logic Y 50"
}

# A tight cluster and one flop far away across the block, so that any
# chain through it has a hop beyond the slow-corner slew limit
proc gs::case_hop_limit {} {
    begin hop_limit place
    note "a cluster of flops and one flop about 105 um east of it"
    scan_setup 1
    clock_port clk_core 800 0 30000
    line "spec mix_all"
    srand 11
    set i 0
    foreach slot [slots 30 8000 2160 20000 8640] {
        flop near\[$i\] SDFHx1 {*}$slot clk_core
        incr i
    }
    flop far SDFHx1 125000 5400 clk_core
}

# Two classes over the whole core on four chains of 100: the fall class
# fills chain 0 and half of chain 1, so the rise class must start its sweep
# next to where the fall class ends (R9)
proc gs::case_sweep {} {
    begin sweep place
    note "a fall class of 150 and a rise class of 250 flops spread over the core, four chains"
    scan_setup 4
    clock_port clk_core 800 0 40000
    clock_port clk_tx 1000 0 110000
    line "spec mix_all"
    srand 13
    set slots [slots 400 1080 1080 148920 148920]
    for {set i 0} {$i < 150} {incr i} { flop a\[$i\] SDFLx1 {*}[lindex $slots $i] clk_core }
    for {set i 0} {$i < 250} {incr i} { flop b\[$i\] SDFHx1 {*}[lindex $slots [expr {150 + $i}]] clk_tx }
}

# Latches on inverted clock nets and a fall-to-fall lockup after the tree.
# The R5 figures: transmit tree at 220 ps, receive tree at 380 ps.
proc gs::case_hold_inverted {} {
    begin hold_inverted cts
    note "pass 2: lockup latches behind clock inverters and between fall classes"
    scan_setup 2
    clock_port clk_tx 1000 0 30000
    clock_port clk_rx 1000 0 40000
    clock_port clk_core 800 0 50000
    line "spec mix_all"
    gate u_tx_ckinv INVx1 39000 30240 clk_tx clk_tx_n
    gate u_rx_ckinv INVx1 39000 30510 clk_rx clk_rx_n
    net clk_tx_n clock
    net clk_rx_n clock
    flop tx_n0 SDFHx1 40000 30240 clk_tx_n
    inst scan_lockup_0_1 DLLx1 41350 30240
    pin scan_lockup_0_1 CLK clk_tx_n
    pin scan_lockup_0_1 Q scan_net_0_1
    flop rx_n0 SDFHx1 44000 30240 clk_rx_n
    flop f0 SDFLx1 40000 35100 clk_rx
    inst scan_lockup_1_1 DHLx1 41350 35100
    pin scan_lockup_1_1 CLK clk_rx
    pin scan_lockup_1_1 Q scan_net_1_1
    flop g0 SDFLx1 44000 35100 clk_core
    built_chain 0 {{tx_n0 SI QN 1} {scan_lockup_0_1 D Q 0} {rx_n0 SI QN 1}}
    built_chain 1 {{f0 SI QN 1} {scan_lockup_1_1 D Q 0} {g0 SI QN 1}}
    shift_figures tx_n0 CLK 220 300 {43 90}
    shift_figures scan_lockup_0_1 CLK 224 305 {35 70} D 8 30
    shift_figures rx_n0 CLK 380 480 {43 90}
    shift_figures f0 CLK 100 150
    shift_figures scan_lockup_1_1 CLK 104 155 {35 70} D 8 30
    shift_figures g0 CLK 400 520
}

# A flop added to the netlist after pass 1, which pass 2 must chain
proc gs::case_pass2_new_flop {} {
    case_hold_edges
    note "pass 2: a chainable core flop that pass 1 did not see"
    variable state
    set state(design) pass2_new_flop
    flop c2 SDFHx1 42808 35100 clk_core
    shift_figures c2 CLK 452 602
    # r0 has the worst functional slack, so its hop may not get longer
    set state(slack,r0) 40
}

# Mixing lines that share a class form one group; a class that no line
# names is a group of its own; a group without flops is dropped
proc gs::case_mix_merge {} {
    begin mix_merge place
    note "mixing lines that share a class, an unnamed class and a group without flops"
    scan_setup 4
    clock_port clk_core 800 0 30000
    clock_port clk_tx 1000 0 60000
    clock_port clk_rx 1000 0 90000
    clock_port clk_aux 800 0 120000
    line "spec mix 0 clk_core/rise clk_tx/rise"
    line "spec mix 1 clk_tx/rise clk_rx/rise"
    line "spec mix 2 clk_aux/rise"
    srand 17
    set y 20250
    foreach {prefix count cell clock} {
        core_r 30 SDFHx1 clk_core  tx_r 20 SDFHx1 clk_tx  rx_r 10 SDFHx1 clk_rx  core_f 12 SDFLx1 clk_core
    } {
        set i 0
        foreach slot [slots $count 20000 $y 70000 [expr {$y + 8100}]] {
            flop $prefix\[$i\] $cell {*}$slot $clock
            incr i
        }
        incr y 21600
    }
}

# Three unmixed classes of 10, 10 and 9 flops on four chains: the fourth
# chain goes by the tie rules to the class whose name sorts first
proc gs::case_allocation_ties {} {
    begin allocation_ties place
    note "ties in the chain counts: 10, 10 and 9 flops on four chains"
    scan_setup 4
    clock_port clk_b 800 0 30000
    clock_port clk_a 800 0 60000
    clock_port clk_c 800 0 90000
    srand 19
    set y 20250
    foreach {prefix count clock} {b_r 10 clk_b a_r 10 clk_a c_r 9 clk_c} {
        set i 0
        foreach slot [slots $count 20000 $y 60000 [expr {$y + 8100}]] {
            flop $prefix\[$i\] SDFHx1 {*}$slot $clock
            incr i
        }
        incr y 21600
    }
}

# Both classes in one column against the east edge of the core, so the
# latch beside the launching flop must go on its west side
proc gs::case_lockup_edge {} {
    begin lockup_edge place
    note "a class boundary whose flops all sit against the east edge of the core"
    scan_setup 1
    clock_port clk_core 800 0 30000
    clock_port clk_tx 1000 0 60000
    line "spec mix_all"
    for {set i 0} {$i < 4} {incr i} {
        flop core_r\[$i\] SDFHx1 147570 [expr {20250 + $i * 270}] clk_core
        flop tx_r\[$i\] SDFHx1 147570 [expr {21600 + $i * 270}] clk_tx
    }
}

# Three SRAMs: two with a 4 um channel between their halos, one apart, and
# flops on every side, so that hops have to go around or through the channel
proc gs::case_macros {} {
    variable state
    begin macros place
    note "flops around three SRAMs, two of them with a narrow channel between them"
    scan_setup 1
    clock_port clk_core 800 0 30000
    line "spec mix_all"
    set state(library) {
        "libcell fakeram7_256x32 351.12 8360 42000 block"
        "lpin fakeram7_256x32 clk input clock cap=1.2"
    }
    foreach {name x} {u_ram0 60000 u_ram1 74360 u_ram2 100000} {
        lappend state(insts) $name
        set state(inst,$name) [list fakeram7_256x32 $x 40000 fixed {halo=1000,1000,1000,1000}]
    }
    srand 23
    set i 0
    foreach box {{40000 45000 56000 80000} {85000 45000 97000 80000} {112000 45000 128000 80000}} {
        foreach slot [slots 15 {*}$box] {
            flop f\[$i\] SDFHx1 {*}$slot clk_core
            incr i
        }
    }
}

# Scan ports on the west edge: strips run east-west and the classes are
# laid out by their mean height
proc gs::case_west_ports {} {
    begin west_ports place
    note "scan ports on the west edge, three classes at different heights, six chains"
    scan_setup 6 10000 west
    clock_port clk_core 800 75000 150000
    clock_port clk_tx 1000 75000 0
    clock_port clk_rx 1000 150000 75000
    line "spec mix_all"
    srand 29
    foreach {prefix count cell clock box} {
        hi_r 40 SDFHx1 clk_core {20000 100000 140000 140000}
        lo_r 35 SDFHx1 clk_tx {20000 10000 140000 50000}
        mid_f 25 SDFLx1 clk_rx {20000 60000 140000 90000}
    } {
        set i 0
        foreach slot [slots $count {*}$box] {
            flop $prefix\[$i\] $cell {*}$slot $clock
            incr i
        }
    }
}

# Two leaf clusters 150 ps apart, stitched early to late: the reorder should
# turn the hop between them to run from the later arrival to the earlier one
proc gs::case_hold_turn {} {
    begin hold_turn cts
    note "pass 2: a chain stitched from an early leaf cluster into a late one"
    scan_setup 1
    clock_port clk_core 800 0 30000
    line "spec mix_all"
    foreach {name x arrival} {a0 40000 100 a1 41404 100 b0 44000 250 b1 45404 250} {
        flop $name SDFHx1 $x 30240 clk_core
        shift_figures $name CLK $arrival [expr {$arrival + 50}]
    }
    built_chain 0 {{a0 SI QN 1} {a1 SI QN 1} {b0 SI QN 1} {b1 SI QN 1}}
    variable state
    foreach name {a0 a1 b0 b1} { set state(slack,$name) 300 }
    port func_in input 0 60000
    gate u_logic INVx1 20000 60210 func_in logic_out
    timing "slack u_logic Y 50"
}

# The leaf clusters again, with the flop before the late cluster protected:
# its hop may not get longer, so the hop keeps its place and takes delay cells
proc gs::case_hold_protected {} {
    case_hold_turn
    note "pass 2: the driver into the late cluster is protected and may not move"
    variable state
    set state(design) hold_protected
    set state(slack,a1) 40
}

# A delay cell from an earlier round on a hop that has half a period of
# margin: the plan should take it out
proc gs::case_hold_remove {} {
    case_hold_edges
    note "pass 2: a delay cell left from an earlier round on a hop that needs none"
    variable state
    set state(design) hold_remove
    inst scan_hold_0_1 HB1xp67 43500 30240
    pin scan_hold_0_1 A scan_net_0_1
    pin scan_hold_0_1 Y scan_net_hold_0_1
    repin t0 SI scan_net_hold_0_1
}

# Error cases, each a small valid design with one fault
proc gs::small_design {name chains {flops 6}} {
    begin $name place
    scan_setup $chains
    clock_port clk_core 800 0 30000
    line "spec mix_all"
    flop_row n $flops SDFHx1 20000 30240 clk_core
}

proc gs::case_error_chain_count {} {
    small_design error_chain_count 4 3
    note "error: four chains over three scan flops"
}

proc gs::case_error_class_without_chain {} {
    begin error_class_without_chain place
    note "error: three unmixed classes on two chains"
    scan_setup 2
    clock_port clk_core 800 0 30000
    clock_port clk_tx 1000 0 60000
    clock_port clk_rx 1000 0 90000
    flop_row core_r 4 SDFHx1 20000 30240 clk_core
    flop_row tx_r 4 SDFHx1 20000 60210 clk_tx
    flop_row rx_r 4 SDFHx1 20000 90180 clk_rx
}

proc gs::case_error_unknown_port {} {
    small_design error_unknown_port 2
    note "error: the spec names scan_in\[7\], which is not a port"
    variable state
    set state(tail) [lmap text $state(tail) {
        expr {[string match "spec scan_in *" $text] ? "spec scan_in scan_in\[0\] scan_in\[7\]" : $text}
    }]
}

proc gs::case_error_port_count {} {
    small_design error_port_count 2
    note "error: two scan-in ports and one scan-out port"
    variable state
    set state(tail) [lmap text $state(tail) {
        expr {[string match "spec scan_out *" $text] ? "spec scan_out scan_out\[0\]" : $text}
    }]
}

proc gs::case_error_unplaced {} {
    small_design error_unplaced 2
    note "error: one flop is unplaced"
    variable state
    lset state(inst,n\[2\]) 3 unplaced
}

proc gs::case_error_keyword {} {
    small_design error_keyword 2
    note "error: a line with an unknown keyword"
    line "instance n\[9\] SDFHx1_ASAP7_75t_R 20000 30240 N placed"
}

proc gs::case_error_missing_field {} {
    small_design error_missing_field 2
    note "error: an inst line without its placement status"
    inst n\[9\] SDFHx1 30000 30240 {}
}

proc gs::case_error_spec_keyword {} {
    small_design error_spec_keyword 2
    note "error: a spec line the planner does not know"
    line "spec scan_clock_balance 1"
}

proc gs::case_error_no_arrival {} {
    case_hold_edges
    note "error: pass 2 with no clock arrival for a chained flop"
    variable state
    set state(design) error_no_arrival
    set state(timing) [lsearch -all -inline -not -glob $state(timing) "arrival t1 *"]
}

proc gs::case_error_pass1_chain {} {
    small_design error_pass1_chain 2
    note "error: chain lines in a snapshot of the placed design"
    line "chain 0 scan_in\[0\] scan_out\[0\]"
    line "elem 0 n\[0\] SI QN 1"
}

proc gs::case_error_extra_field {} {
    small_design error_extra_field 2
    note "error: a row line with a field too many"
    variable state
    set state(row) "row 270 54 1"
}

proc gs::case_error_bad_number {} {
    small_design error_bad_number 2
    note "error: an instance coordinate that is not a number"
    variable state
    lset state(inst,n\[1\]) 1 20k
}

proc gs::case_error_unknown_master {} {
    small_design error_unknown_master 2
    note "error: an instance of a master that the library lines do not define"
    inst u_spare SDFHx2 40000 30240
}

proc gs::case_error_mix_port {} {
    small_design error_mix_port 2
    note "error: a mixing class on a port that does not exist"
    variable state
    set state(tail) [lmap text $state(tail) { expr {$text eq "spec mix_all" ? "spec mix 0 clk_core/rise clk_sys/rise" : $text} }]
}

proc gs::case_error_unconstrained_hop {} {
    case_hold_edges
    note "error: pass 2 with no hold figure on the scan input of a chained flop"
    variable state
    set state(design) error_unconstrained_hop
    set state(timing) [lsearch -all -inline -not -glob $state(timing) "hold t1 *"]
}

# Large cases, written at test time rather than committed
proc gs::allocation {name mixed} {
    begin $name place
    scan_setup 16
    clock_port clk_core 800 0 40000
    clock_port clk_tx 1000 0 110000
    clock_port clk_rx 1000 150000 110000
    if {$mixed} { line "spec mix_all" }
    srand 3
    foreach {prefix count clock box} {
        core 5000 clk_core {1080 1080 74000 148920}
        tx 2010 clk_tx {76000 1080 148920 74000}
        rx 1990 clk_rx {76000 76000 148920 148920}
    } {
        set i 0
        foreach slot [slots $count {*}$box] {
            flop $prefix\[$i\] SDFHx1 {*}$slot $clock
            incr i
        }
    }
}

proc gs::large_allocation_unmixed {} {
    allocation allocation_unmixed 0
    note "5,000 core, 2,010 transmit and 1,990 receive flops on 16 chains, domains kept apart"
}

proc gs::large_allocation_mixed {} {
    allocation allocation_mixed 1
    note "5,000 core, 2,010 transmit and 1,990 receive flops on 16 chains, every class mixed"
}

proc gs::large_wire {} {
    begin wire place
    note "300 core flops spread at random over the core, four chains"
    scan_setup 4
    clock_port clk_core 800 0 75000
    line "spec mix_all"
    srand 5
    set i 0
    foreach slot [slots 300 1080 1080 148920 148920] {
        flop f\[$i\] SDFHx1 {*}$slot clk_core
        incr i
    }
}

proc gs::cases {} {
    set result {}
    foreach name [info procs ::gs::case_*] {
        lappend result [string range [namespace tail $name] 5 end]
    }
    return [lsort $result]
}

proc gs::write_case {name folder} {
    case_$name
    write [file join $folder $name.snap]
}

if {[info exists argv0] && [file tail $argv0] eq "gensnap.tcl"} {
    if {[llength $argv] != 1} {
        puts stderr "usage: tclsh gensnap.tcl FOLDER"
        exit 1
    }
    file mkdir [lindex $argv 0]
    foreach name [gs::cases] { gs::write_case $name [lindex $argv 0] }
}
