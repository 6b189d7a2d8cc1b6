#!/usr/bin/env tclsh
# Stitched ASAP7 test case for the shift checker: tclsh make_case.tcl -out DIR [-size small|large] [-seed N]

set options [dict create out {} size small seed 7]
foreach {key value} $argv {
    dict set options [string range $key 1 end] $value
}
if {[dict get $options out] eq "" || [dict get $options size] ni {small large}} {
    puts stderr "usage: make_case.tcl -out DIR \[-size small|large\] \[-seed N\]"
    exit 2
}
set out [dict get $options out]
file mkdir $out

# Own generator so that the case never depends on the Tcl version
set random_state [expr {[dict get $options seed] * 7919 + 17}]
proc random {limit} {
    global random_state
    set random_state [expr {($random_state * 6364136223846793005 + 1442695040888963407) & 0xffffffffffffffff}]
    return [expr {($random_state >> 33) % $limit}]
}
proc pick {items} {
    return [lindex $items [random [llength $items]]]
}

# Sizes: flops per class, in the order the chains take them (falling-edge
# classes first, so that no chain goes from a rising to a falling edge).
# Classes in inverted_classes are SDFHx1 flops behind a clock inverter.
set inverted_classes {}
if {[dict get $options size] eq "small"} {
    set design shift_small
    set chain_count 3
    set classes {clk_tx/fall 3 clk_core/fall 4 clk_rx/fall 3 clk_core/rise 14 clk_tx/rise 7 clk_rx/rise 8}
    set inverted_classes {clk_tx/fall}
    set gated_share 0.4
    set logic_cells 120
    set leaf_fanout 6
    set macros 1
    set physical 6
    set hold_share 0.15
} else {
    set design shift_large
    set chain_count 16
    set classes {clk_core/fall 600 clk_rx/fall 400 clk_core/rise 4500 clk_tx/rise 2100 clk_rx/rise 1400}
    set gated_share 0.3
    set logic_cells 32000
    set leaf_fanout 30
    set macros 12
    set physical 2500
    set hold_share 0.05
}
set suffix _ASAP7_75t_R

set cells {}
set wires {}
set net_count 0
proc new_net {} {
    global net_count wires
    set name n_[incr net_count]
    lappend wires $name
    return $name
}
proc escaped {name} {
    # bits of the bus ports are plain selects
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]
            || [regexp {^(din|dout|scan_in|scan_out)\[\d+\]$} $name]} {
        return $name
    }
    return "\\$name "
}
proc cell {master name pins} {
    global cells suffix
    set connections {}
    foreach {pin net} $pins {
        lappend connections ".$pin\([escaped $net]\)"
    }
    lappend cells "  $master$suffix [escaped $name] ([join $connections {, }]);"
}

# Ports
set inputs {clk_core clk_tx clk_rx scan_en test_mode clk_bypass rst_n}
set scan_in {}
set scan_out {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend scan_in "scan_in\[$i\]"
    lappend scan_out "scan_out\[$i\]"
}

# Scan enable tree
set se_nets {}
set se_fanout [expr {[dict get $options size] eq "small" ? 20 : 40}]
set total_flops 0
foreach {class count} $classes {
    incr total_flops $count
}
for {set i 0} {$i < ($total_flops + 2) / $se_fanout + 1} {incr i} {
    set net [new_net]
    cell BUFx4 u_se_buf_$i [list A scan_en Y $net]
    lappend se_nets $net
}

# Functional signals start with the data inputs
set pool {}
for {set i 0} {$i < 8} {incr i} {
    lappend pool "din\[$i\]"
}

# Receive clock: a divider in function, bypassed in test
set select [new_net]
set select_n [new_net]
set divided [new_net]
set divided_n [new_net]
set rx_root [new_net]
cell AND2x2 u_rx_clk.select [list A clk_bypass B test_mode Y $select]
cell INVx1 u_rx_clk.select_inv [list A $select Y $select_n]
cell DFFHQNx1 u_rx_clk.div_q [list CLK clk_rx D $divided_n QN $divided_n]
cell INVx1 u_rx_clk.div_inv [list A $divided_n Y $divided]
cell AO22x1 u_rx_clk.mux [list A1 clk_rx A2 $select B1 $divided B2 $select_n Y $rx_root]

# Clock roots
set roots [dict create clk_core [new_net] clk_tx [new_net] clk_rx [new_net]]
cell BUFx12f u_cts.core_root [list A clk_core Y [dict get $roots clk_core]]
cell BUFx12f u_cts.tx_root [list A clk_tx Y [dict get $roots clk_tx]]
cell BUFx12f u_cts.rx_root [list A $rx_root Y [dict get $roots clk_rx]]

# Flops of each class, their leaf clock nets made on the way
set flops {}
set leaf_count 0
set gate_count 0
foreach {class count} $classes {
    lassign [split $class /] clock edge
    set inverted [expr {$class in $inverted_classes}]
    set master [expr {$edge eq "rise" || $inverted ? "SDFHx1" : "SDFLx1"}]
    set unit [dict get {clk_core u_core clk_tx u_tx clk_rx u_rx} $clock]
    set leaf ""
    set in_leaf $leaf_fanout
    for {set i 0} {$i < $count} {incr i} {
        if {$in_leaf >= $leaf_fanout} {
            set leaf [new_net]
            cell [expr {$inverted ? "INVx2" : "BUFx4"}] u_cts.leaf_[incr leaf_count] \
                [list A [dict get $roots $clock] Y $leaf]
            if {$clock eq "clk_core" && [random 1000] < $gated_share * 1000} {
                set enable [new_net]
                set gated [new_net]
                cell NAND2xp5 u_core.enable_[incr gate_count] [list A rst_n B [pick $pool] Y $enable]
                cell ICGx1 u_core.clock_gate_$gate_count [list CLK $leaf ENA $enable SE [pick $se_nets] GCLK $gated]
                set leaf $gated
            }
            set in_leaf 0
        }
        incr in_leaf
        set name "$unit.[string map {/ _} $class][expr {$inverted ? "_inv" : ""}]_q\[$i\]"
        set qn [new_net]
        lappend flops [dict create name $name master $master class $class clock $clock \
            leaf $leaf qn $qn]
        dict set flop_class $name $class
        lappend pool $qn
    }
}

# Functional logic between the flops
set gates {
    INVx1 {A} NAND2xp5 {A B} NOR2xp33 {A B} AND2x2 {A B} OR2x2 {A B} XOR2xp5 {A B}
    AOI21xp5 {A1 A2 B} OAI21xp5 {A1 A2 B} NAND3xp33 {A B C} MAJIxp5 {A B C} AO22x1 {A1 A2 B1 B2}
}
set gate_names [dict keys $gates]
for {set i 0} {$i < $logic_cells} {incr i} {
    set master [pick $gate_names]
    set pins {}
    set window [expr {min([llength $pool], 3000)}]
    foreach pin [dict get $gates $master] {
        lappend pins $pin [lindex $pool end-[random $window]]
    }
    set y [new_net]
    lappend pins Y $y
    cell $master u_logic.g[incr gate_count] $pins
    lappend pool $y
}

# SRAM macros, with outputs back into the logic
for {set i 0} {$i < $macros} {incr i} {
    set address {}
    for {set bit 7} {$bit >= 0} {incr bit -1} {
        lappend address [pick $pool]
    }
    set data {}
    for {set bit 31} {$bit >= 0} {incr bit -1} {
        lappend data [pick $pool]
    }
    set ram "  fakeram7_256x32 u_ram$i (.clk([dict get $roots clk_core]), .we_in([pick $pool]), .ce_in([pick $pool]),"
    append ram " .addr_in({[join [lmap net $address {escaped $net}] {, }]}),"
    append ram " .wd_in({[join [lmap net $data {escaped $net}] {, }]}),"
    set outputs {}
    for {set bit 31} {$bit >= 0} {incr bit -1} {
        set net [new_net]
        lappend outputs $net
        if {$bit % 8 == 0} {
            lappend pool $net
        }
    }
    append ram " .rd_out({[join $outputs {, }]}));"
    lappend cells $ram
}

# Flop data inputs from the logic
set tie [new_net]
cell TIELOx1 u_tie_lo [list L $tie]
set se_index 0
foreach flop $flops {
    dict set flop_d [dict get $flop name] [lindex $pool end-[random [expr {min([llength $pool], 3000)}]]]
}

# One scan flop kept off the chains: SI tied low, so it adds nothing
set spare_qn [new_net]
cell SDFHx1 u_dbg.spare_q [list CLK [dict get $roots clk_core] D [pick $pool] QN $spare_qn SE [lindex $se_nets 0] SI $tie]

# Chains are equal runs of the flop order. A latch goes in where the class
# changes, except from a falling to a rising edge, which has half a period
# of margin already. It is clocked from the leaf net of the flop before it
# and opens while that flop's own clock pin is low (DLLx1 after SDFHx1) or
# high (DHLx1 after SDFLx1), so behind an inverter it opens while the port
# clock is high.
set per_chain [expr {$total_flops / $chain_count}]
set extra [expr {$total_flops % $chain_count}]
set chains {}
set position 0
set lockups 0
set holds 0
for {set c 0} {$c < $chain_count} {incr c} {
    set length [expr {$per_chain + ($c < $extra ? 1 : 0)}]
    set members [lrange $flops $position [expr {$position + $length - 1}]]
    incr position $length
    set elements {}
    set driver "scan_in\[$c\]"
    set previous {}
    foreach flop $members {
        if {$previous ne "" && [dict get $previous class] ne [dict get $flop class]} {
            lassign [split [dict get $previous class] /] previous_clock previous_edge
            lassign [split [dict get $flop class] /] clock edge
            set latch ""
            if {$previous_edge eq $edge} {
                set latch [expr {[dict get $previous master] eq "SDFHx1" ? "DLLx1" : "DHLx1"}]
            }
            if {$latch ne ""} {
                set name scan_lockup_${c}_[incr lockups]
                set q [new_net]
                cell $latch $name [list CLK [dict get $previous leaf] D $driver Q $q]
                lappend elements [list $name D Q 0]
                set driver $q
            }
        }
        set si $driver
        if {[random 1000] < $hold_share * 1000} {
            set si [new_net]
            cell [pick {BUFx2 HB1xp67}] scan_hold_[incr holds] [list A $driver Y $si]
        }
        cell [dict get $flop master] [dict get $flop name] [list CLK [dict get $flop leaf] \
            D [dict get $flop_d [dict get $flop name]] QN [dict get $flop qn] \
            SE [lindex $se_nets [expr {[incr se_index] % [llength $se_nets]}]] SI $si]
        lappend elements [list [dict get $flop name] SI QN 1]
        set driver [dict get $flop qn]
        set previous $flop
    }
    cell BUFx2 scan_buffer_out_$c [list A $driver Y "scan_out\[$c\]"]
    lappend chains $elements
}

# Data outputs
for {set i 0} {$i < 8} {incr i} {
    cell BUFx2 u_out_buf_$i [list A [lindex $pool end-$i] Y "dout\[$i\]"]
}

# Fill and tap cells carry no signal
for {set i 0} {$i < $physical} {incr i} {
    set master [lindex {TAPCELL FILLER DECAPx4 FILLERxp5} [expr {$i % 4}]]
    lappend cells "  $master$suffix PHY_$i ();"
}

# Netlist
set channel [open [file join $out $design.v] w]
puts $channel "// Generated by tests/cases/shiftcheck/make_case.tcl ([dict get $options size], seed [dict get $options seed])"
set port_names [concat $inputs {din scan_in dout scan_out}]
puts $channel "module $design ([join $port_names {, }]);"
foreach port $inputs {
    puts $channel "  input $port;"
}
puts $channel "  input \[7:0\] din;"
puts $channel "  input \[[expr {$chain_count - 1}]:0\] scan_in;"
puts $channel "  output \[7:0\] dout;"
puts $channel "  output \[[expr {$chain_count - 1}]:0\] scan_out;"
foreach wire $wires {
    puts $channel "  wire $wire;"
}
puts $channel [join $cells "\n"]
puts $channel "endmodule"
close $channel

# Chain spec
set channel [open [file join $out chains.tcl] w]
puts $channel "# Generated by tests/cases/shiftcheck/make_case.tcl"
puts $channel "set_scan_chain_count $chain_count"
puts $channel "set_scan_ports -in {$scan_in} -out {$scan_out}"
puts $channel "set_scan_enable scan_en"
puts $channel "set_test_mode test_mode"
puts $channel "set_shift_case clk_bypass 1"
puts $channel "set_shift_period 10000"
if {[dict get $options size] eq "small"} {
    puts $channel "set_scan_mix -classes {[dict keys $classes]}"
} else {
    puts $channel "set_scan_mix -all"
}
puts $channel "set_scan_exclude -inst u_dbg.spare_q -reason \"read by the debug port only\""
close $channel

# SCANDEF, with names escaped the way the database writes them
proc def_escape {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}
proc write_scandef {path design chains comment} {
    set channel [open $path w]
    puts $channel "# Generated by tests/cases/shiftcheck/make_case.tcl: $comment"
    puts $channel "VERSION 5.8 ;"
    puts $channel "DIVIDERCHAR \"/\" ;"
    puts $channel "BUSBITCHARS \"\[\]\" ;"
    puts $channel "DESIGN $design ;"
    puts $channel "SCANCHAINS [llength $chains] ;"
    set index 0
    foreach elements $chains {
        puts $channel "- chain_$index"
        puts $channel "  + START PIN scan_in\[$index\]"
        puts $channel "  + ORDERED"
        foreach element $elements {
            lassign $element name in out bits
            set line "    [def_escape $name] ( IN $in ) ( OUT $out )"
            if {$bits == 0} {
                append line " ( BITS 0 )"
            }
            puts $channel $line
        }
        puts $channel "  + STOP PIN scan_out\[$index\] ;"
        incr index
    }
    puts $channel "END SCANCHAINS"
    puts $channel "END DESIGN"
    close $channel
}

write_scandef [file join $out good.scandef] $design $chains "the chains as stitched"

# Two flops of chain 0 trade places: the first and last of its largest
# class, and a falling-edge flop with a rising-edge one
set first [lindex $chains 0]
set class_positions [dict create]
set position 0
foreach element $first {
    if {[lindex $element 3] == 1} {
        dict lappend class_positions [dict get $flop_class [lindex $element 0]] $position
    }
    incr position
}
set largest {}
dict for {class positions} $class_positions {
    if {[llength $positions] > [llength $largest]} {
        set largest $positions
    }
}
proc swap_elements {elements a b} {
    set swapped $elements
    lset swapped $a [lindex $elements $b]
    lset swapped $b [lindex $elements $a]
    return $swapped
}
set a [lindex $largest 0]
set b [lindex $largest end]
write_scandef [file join $out swap.scandef] $design [lreplace $chains 0 0 [swap_elements $first $a $b]] \
    "chain 0 with elements $a and $b swapped"
set falling {}
set rising {}
dict for {class positions} $class_positions {
    if {[string match */fall $class]} {
        lappend falling {*}$positions
    } else {
        lappend rising {*}$positions
    }
}
if {[llength $falling] > 0 && [llength $rising] > 0} {
    set a [lindex [lsort -integer $falling] end]
    set b [lindex [lsort -integer $rising] end]
    write_scandef [file join $out edge_swap.scandef] $design \
        [lreplace $chains 0 0 [swap_elements $first $a $b]] \
        "chain 0 with the falling-edge element $a and the rising-edge element $b swapped"
}

# Chain 1 one flop short of the netlist's
set second [lindex $chains 1]
set drop [lindex [lsearch -all -index 3 $second 1] 2]
write_scandef [file join $out short.scandef] $design \
    [lreplace $chains 1 1 [lreplace $second $drop $drop]] "chain 1 without element $drop"

# Chain 2 one flop longer: the spare scan flop listed at its end
set third [lindex $chains 2]
lappend third {u_dbg.spare_q SI QN 1}
write_scandef [file join $out long.scandef] $design [lreplace $chains 2 2 $third] \
    "chain 2 with the off-chain spare flop added"

set element_count 0
foreach elements $chains {
    incr element_count [llength $elements]
}
puts "$design: [llength $cells] cells, $total_flops chained flops, $lockups lockup latches,\
    $holds hold buffers, $chain_count chains, $element_count chain elements"
