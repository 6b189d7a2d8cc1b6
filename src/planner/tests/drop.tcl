# Planner tests of the netlist drop (tclsh drop.tcl, arguments as tests/unit/run.tcl;
# tclsh drop.tcl -write FOLDER writes the cases)

namespace eval test {}
namespace eval drop {
    variable here [file dirname [file normalize [info script]]]
    variable unit [file normalize [file join $here .. .. .. tests unit]]
    variable folder [file normalize [file join $here .. .. .. tests cases planner drop]]
}
source [file join $drop::here dropcheck.tcl]
source [file join $drop::unit reorder.tcl]

# Case builders

# Coordinates in um onto the site and row grid of the cases' core
proc drop::x {um} { expr {1080 + int(round(($um * 1000 - 1080) / 54.0)) * 54} }
proc drop::y {um} { expr {1080 + int(round(($um * 1000 - 1080) / 270.0)) * 270} }

proc drop::begin {design stage note chains clocks} {
    gs::begin $design $stage
    gs::note $note
    gs::scan_setup $chains
    set y 30000
    foreach clock $clocks {
        gs::clock_port $clock 800 0 $y
        incr y 10000
    }
}

# COUNT flops named PREFIX[j] from (X, Y) upwards, STEP um apart
proc drop::column {prefix count cell x y step clock} {
    set names {}
    for {set j 0} {$j < $count} {incr j} {
        set name $prefix\[$j\]
        gs::flop $name $cell [x $x] [y [expr {$y + $j * $step}]] $clock
        lappend names $name
    }
    return $names
}

# One flop at (X, Y) um
proc drop::flop {name cell x y clock} {
    gs::flop $name $cell [x $x] [y $y] $clock
    return $name
}

proc drop::previous {id names} {
    gs::line "previous_chain $id scan_in\[$id\] scan_out\[$id\]"
    foreach name $names { gs::line "previous $id $name" }
}

proc drop::names {prefix from to} {
    set result {}
    for {set j $from} {$j <= $to} {incr j} { lappend result $prefix\[$j\] }
    return $result
}

# The worst functional slack sits on a gate off the chains, so no flop is protected unless a
# case gives it a slack of its own
proc drop::unprotected {} {
    gs::port func_in input 0 60000
    gs::gate u_logic INVx1 19980 60210 func_in logic_out
    gs::timing "slack u_logic Y 50"
}

# D1: six flops gone from the middle of chain 0 and twelve added beside chain 2. Nearest-chain
# assignment would put all twelve on chain 2 and push ten survivors off it.
proc drop::case_bunched {} {
    begin drop_bunched place "drop: flops gone from chain 0, additions bunched beside chain 2" 3 clk_core
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    set zero [column c0_q 14 SDFHx1 30 20 2.16 clk_core]
    set one [column c1_q 20 SDFHx1 55 20 2.16 clk_core]
    set two [column c2_q 20 SDFHx1 80 20 2.16 clk_core]
    column n_q 12 SDFHx1 84 30 2.16 clk_core
    previous 0 [concat [lrange $zero 0 6] [names gone_q 0 5] [lrange $zero 7 end]]
    previous 1 $one
    previous 2 $two
}

# Two previous chains that the new placement has interleaved: each zigzags between two columns
# 20 um apart. Six survivors of each moved across give each chain one column.
proc drop::case_interleaved {} {
    begin drop_interleaved place "drop: two previous chains interleaved across two columns" 2 clk_core
    gs::line "spec mix_all"
    set left [column a_q 12 SDFHx1 20 20 2.16 clk_core]
    set right [column b_q 12 SDFHx1 40 20 2.16 clk_core]
    set zero {}
    set one {}
    foreach a $left b $right j {0 1 2 3 4 5 6 7 8 9 10 11} {
        if {$j % 2} {
            lappend zero $b
            lappend one $a
        } else {
            lappend zero $a
            lappend one $b
        }
    }
    previous 0 $zero
    previous 1 $one
}

# D2: chain 0 holds four survivors above the bound, chains 1 and 2 are full and only chain 3,
# at the far end of the port edge, has room
proc drop::case_far_excess {} {
    begin drop_far_excess place "drop: excess survivors on chain 0, the only room on chain 3" 4 clk_core
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    set zero [column c0_q 22 SDFHx1 20 20 2.16 clk_core]
    set extra {}
    for {set j 0} {$j < 4} {incr j} {
        lappend extra [flop e_q\[$j\] SDFHx1 35 [expr {20 + 21 * 2.16 - $j * 2.16}] clk_core]
    }
    previous 0 [concat $zero $extra]
    previous 1 [column c1_q 22 SDFHx1 45 20 2.16 clk_core]
    previous 2 [column c2_q 22 SDFHx1 70 20 2.16 clk_core]
    previous 3 [column c3_q 18 SDFHx1 95 20 2.16 clk_core]
}

# D3: a 4-bit status register moved from the transmit clock to the core clock; transmit and
# receive may mix, core stays apart. The core group's bound comes from its own ceiling (23),
# above floor(1.01 F / C) = 20.
proc drop::case_class_change {} {
    begin drop_class_change place "drop: a status register moved from clk_tx to clk_core under restricted mixing" 4 \
        {clk_core clk_tx clk_rx}
    gs::line "spec mix 0 clk_tx/rise clk_rx/rise"
    gs::line "spec option change_cost_um 20"
    previous 0 [column k0_q 21 SDFHx1 20 20 2.16 clk_core]
    previous 1 [column k1_q 21 SDFHx1 40 20 2.16 clk_core]
    set low [column t_q 8 SDFHx1 80 20 2.16 clk_tx]
    set status [column status_q 4 SDFHx1 80 [expr {20 + 8 * 2.16}] 2.16 clk_core]
    set high {}
    for {set j 8} {$j < 16} {incr j} {
        lappend high [flop t_q\[$j\] SDFHx1 80 [expr {20 + ($j + 4) * 2.16}] clk_tx]
    }
    previous 2 [concat $low $status $high]
    previous 3 [column r_q 18 SDFHx1 100 20 2.16 clk_rx]
}

# D4: four added transmit fall flops whose nearest chain (0) holds no fall flop. A fall piece
# there must lead the chain, and its bridges from the scan-in port and back to the first core
# flop are past the hop limit, so they go to chain 1, which holds their class.
proc drop::case_new_class {} {
    begin drop_new_class place "drop: added fall flops nearest to a chain without their class, beyond the hop limit" 2 \
        {clk_core clk_tx}
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    previous 0 [column k0_q 18 SDFHx1 20 10 2.16 clk_core]
    set fall [column f_q 4 SDFLx1 140 50 2.16 clk_tx]
    set core [column k1_q 11 SDFHx1 140 10 2.16 clk_core]
    previous 1 [concat $fall [lreverse $core]]
    for {set j 0} {$j < 4} {incr j} {
        flop a_q\[$j\] SDFLx1 [expr {20 - 2 * $j}] [expr {10 + 17 * 2.16 + 95}] clk_tx
    }
}

# D4 as the review gives it: chain 0 holds only rise flops from its south port up to y = 130 um
# and four added fall flops lie 5 um beside it at y = 100 um. A fall piece must lead the chain,
# so a new piece there runs from the port up to y = 100 um and back to the first rise flop.
proc drop::case_new_piece {} {
    begin drop_new_piece place "drop: added fall flops beside the middle of a chain whose head is at its south port" 2 \
        {clk_core clk_tx}
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    previous 0 [column k0_q 31 SDFHx1 20 5 4.32 clk_core]
    set fall [column f_q 4 SDFLx1 133 100 2.16 clk_tx]
    set core [column k1_q 24 SDFHx1 130 5 4.32 clk_core]
    previous 1 [concat $fall [lreverse $core]]
    column a_q 4 SDFLx1 25 100 2.16 clk_tx
}

# A new piece costs the hops into and out of the flop at the cheapest boundary that the class
# order allows, less the hop they replace. a_q[0] lies on the way from chain 0's scan-in port to
# its first flop, so a fall piece there costs almost nothing. a_q[1] lies beside the middle of
# chain 0, where no fall piece may go, and a piece at its head costs more than the 16 um to the
# fall flops of chain 1. Chain 0 has room for both.
proc drop::case_piece_head {} {
    begin drop_piece_head place "drop: added fall flops on the way into a rise chain and beside its middle" 2 \
        {clk_core clk_tx}
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    previous 0 [column k0_q 11 SDFHx1 20 10 2.16 clk_core]
    set fall [column f_q 4 SDFLx1 40 20 2.16 clk_tx]
    set core [column k1_q 8 SDFHx1 44 10 2.16 clk_core]
    previous 1 [concat $fall [lreverse $core]]
    flop a_q\[0\] SDFLx1 14 5 clk_tx
    flop a_q\[1\] SDFLx1 24 22 clk_tx
}

# An added rise flop inside the loop of a fall chain, whose only allowed boundary is the hop from
# its last flop, at the far corner, back to the scan-out port. A piece there costs nothing, since
# the flop lies on the way, but both of its bridges are past the hop limit, so the flop goes to
# chain 1 at 28 um.
proc drop::case_piece_limit {} {
    begin drop_piece_limit place "drop: an added flop whose only new piece would cost nothing and pass the hop limit" 2 \
        {clk_core clk_tx}
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    set up [column f_q 12 SDFLx1 20 10 8 clk_tx]
    set across {}
    for {set j 0} {$j < 12} {incr j} {
        lappend across [flop g_q\[$j\] SDFLx1 [expr {30 + 10 * $j}] 130 clk_tx]
    }
    previous 0 [concat $up $across]
    set up [column k_q 12 SDFHx1 60 10 2.16 clk_core]
    set down {}
    for {set j 0} {$j < 12} {incr j} {
        lappend down [flop k_q\[[expr {12 + $j}]\] SDFHx1 63 [expr {10 + (11 - $j) * 2.16}] clk_core]
    }
    previous 1 [concat $up $down]
    flop r_q SDFHx1 75 50 clk_core
}

# D5: four chains of 52, two flops gone from chain 1. The bar allows 52 (floor(1.01 x 206 / 4)),
# so no survivor moves although chain 1 is two short.
proc drop::case_one_short {} {
    begin drop_one_short place "drop: one chain two flops short, every other chain at the bound" 4 clk_core
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    foreach id {0 1 2 3} x {20 45 70 95} {
        set up [column s${id}_q 26 SDFHx1 $x 20 2.16 clk_core]
        set down {}
        set last [expr {$id == 1 ? 24 : 26}]
        for {set j 0} {$j < $last} {incr j} {
            lappend down [flop s${id}_q\[[expr {26 + $j}]\] SDFHx1 [expr {$x + 3}] [expr {20 + (25 - $j) * 2.16}] clk_core]
        }
        if {$id == 1} { set up [concat [lrange $up 0 12] [names gone_q 0 1] [lrange $up 13 end]] }
        previous $id [concat $up $down]
    }
}

# Matching: a name with no instance, an inverter where a flop was, a flop now excluded, one now
# dont_touch and one now on the core clock, with core and transmit kept apart
proc drop::case_matching {} {
    begin drop_matching place "drop: previous flops not found, off the chains now, and on another clock" 2 {clk_core clk_tx}
    set core [column m_q 10 SDFHx1 20 20 2.16 clk_core]
    set tx [column k_q 10 SDFHx1 60 20 2.16 clk_tx]
    gs::gate u_inv_old INVx1 [x 63] [y 20] k_q\[0\]_qn inv_old_out
    flop ex_q SDFHx1 63 25 clk_tx
    flop dt_q SDFHx1 63 30 clk_tx
    lset gs::state(inst,dt_q) 4 dont_touch
    flop sw_q SDFHx1 63 35 clk_core
    gs::line "spec exclude ex_q \"read by the debug port only\""
    previous 0 [concat [lrange $core 0 4] ghost_q [lrange $core 5 end]]
    previous 1 [concat [lrange $tx 0 2] u_inv_old [lrange $tx 3 4] ex_q [lrange $tx 5 6] dt_q \
        [lindex $tx 7] sw_q [lrange $tx 8 9]]
}

# A previous chain with a fall run after a rise run on one clock: the runs are joined with the
# fall piece first, and the two hops at the fall run are broken for class
proc drop::case_class_order {} {
    begin drop_class_order place "drop: a previous chain with a fall run between two rise runs" 1 clk_core
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    set order {}
    foreach {name cell} {r_q[0] SDFHx1 r_q[1] SDFHx1 r_q[2] SDFHx1 f_q[0] SDFLx1 f_q[1] SDFLx1 r_q[3] SDFHx1 r_q[4] SDFHx1} {
        lappend order [flop $name $cell 20 [expr {20 + [llength $order] * 2.16}] clk_core]
    }
    previous 0 $order
}

# A flop placed far from its previous neighbours: the hop into it is past the hop limit, so it
# earns no change cost and the reorder takes the flop to where it belongs
proc drop::case_limit {} {
    begin drop_limit place "drop: a previous hop longer than its driver's hop limit" 1 clk_core
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 20"
    set up {}
    set down {}
    foreach j {0 1 2 3 4} {
        lappend up [flop a_q\[$j\] SDFHx1 20 [expr {10 + 15 * $j}] clk_core]
        lappend down [flop b_q\[$j\] SDFHx1 80 [expr {70 - 15 * $j}] clk_core]
    }
    flop x_q SDFHx1 50 95 clk_core
    previous 0 [concat [lrange $up 0 1] x_q [lrange $up 2 end] $down]
}

# A row of ten flops with the last one stitched in after the third. Putting it back saves 20 um
# of wire for two broken hops at 15 um each, so it stays, unless the third flop is protected.
proc drop::row_case {design note protected} {
    begin $design place $note 1 clk_core
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um 15"
    unprotected
    set row {}
    for {set j 0} {$j < 10} {incr j} {
        lappend row [flop a_q\[$j\] SDFHx1 [expr {20 + 2 * $j}] 20 clk_core]
        set gs::state(slack,a_q\[$j\]) 300
    }
    if {$protected} { set gs::state(slack,a_q\[2\]) 55 }
    previous 0 [concat [lrange $row 0 2] [lindex $row 9] [lrange $row 3 8]]
}

proc drop::case_slack {} {
    row_case drop_slack "drop: a protected driver whose previous hop is 12 um longer than its nearest flop" 1
}

proc drop::case_hand_edit {} {
    row_case drop_hand_edit "drop: a flop stitched out of place by hand, which nothing forces back" 0
}

# Pass 2 on two leaf clusters 150 ps apart, stitched early to late as the previous chains had
# them. Turning the hop between them saves delay cells worth about 28 um for one broken hop.
proc drop::turn_case {design note cost} {
    reorder::begin $design $note {clk_core}
    gs::line "spec option change_cost_um $cost"
    foreach {name x arrival} {a0 40000 100 a1 41404 100 b0 48000 250 b1 49404 250} {
        reorder::flop $name SDFHx1 $x 30240 clk_core $arrival
    }
    reorder::built {a0 a1 b0 b1}
    previous 0 {a0 a1 b0 b1}
}

proc drop::case_turn_cheap {} {
    turn_case drop_turn_cheap "pass 2 drop: a turn that breaks one kept hop at 5 um and saves delay cells" 5
}

proc drop::case_turn_dear {} {
    turn_case drop_turn_dear "pass 2 drop: the same turn at a change cost of 60 um, dearer than the cells" 60
}

# Pass 2 with a flop stitched out of place; every hop meets hold, so a break is for wire
proc drop::case_pass2_wire {} {
    reorder::begin drop_pass2_wire "pass 2 drop: a flop out of place on a chain that meets hold" {clk_core}
    gs::line "spec option change_cost_um 5"
    set row {}
    for {set j 0} {$j < 10} {incr j} {
        reorder::flop a$j SDFHx1 [x [expr {20 + 2 * $j}]] 30240 clk_core 100
        lappend row a$j
    }
    set order [concat [lrange $row 0 2] a9 [lrange $row 3 8]]
    reorder::built $order
    previous 0 $order
}

# Pass 2 with a flop that pass 1 did not chain (a netlist change between the passes). The chain
# runs right along one row and back along the next, and n0 lies beyond the turn, where it costs
# 8 um of wire between a3 and a4 and at least 17 um anywhere else, so the hop from a3 to a4 breaks
# for added.
proc drop::case_pass2_added {} {
    reorder::begin drop_pass2_added "pass 2 drop: a flop new since pass 1 beyond the turn of the chain" {clk_core}
    gs::line "spec option change_cost_um 5"
    set order {}
    foreach j {0 1 2 3} {
        reorder::flop a$j SDFHx1 [x [expr {20 + 2 * $j}]] [y 30] clk_core 100
        lappend order a$j
    }
    foreach j {4 5 6 7} {
        reorder::flop a$j SDFHx1 [x [expr {26 - 2 * ($j - 4)}]] [y 40] clk_core 100
        lappend order a$j
    }
    reorder::flop n0 SDFHx1 [x 30] [y 35] clk_core 100
    reorder::built $order
    previous 0 $order
}

# Pass 2 with a3 and b3 placed in each other's rows: a swap between the two chains straightens
# both, at four broken hops
proc drop::swap_case {design note cost} {
    set ::reorder::leaves 0
    gs::begin $design cts
    gs::note $note
    gs::scan_setup 2
    gs::clock_port clk_core 800 0 30000
    gs::line "spec mix_all"
    gs::line "spec option change_cost_um $cost"
    unprotected
    for {set i 0} {$i < 8} {incr i} {
        set x [expr {10800 + 5400 * $i}]
        set lower [expr {$i == 3 ? 4860 : 2160}]
        set upper [expr {$i == 3 ? 2160 : 4860}]
        reorder::flop a$i SDFHx1 $x $lower clk_core 300
        reorder::flop b$i SDFHx1 $x $upper clk_core 300
    }
    foreach id {0 1} prefix {a b} {
        set names [lmap i {0 1 2 3 4 5 6 7} { string cat $prefix $i }]
        gs::built_chain $id [lmap name $names { list $name SI QN 1 }]
        previous $id $names
    }
}

proc drop::case_swap_cheap {} {
    swap_case drop_swap_cheap "pass 2 drop: a swap between chains at a change cost of 1 um a hop" 1
}

proc drop::case_swap_dear {} {
    swap_case drop_swap_dear "pass 2 drop: the same swap at 5 um a hop, dearer than the wire it saves" 5
}

# Base of the fresh and unchanged tests: three chains of three classes, no previous chains
proc drop::case_base {} {
    begin drop_base place "three chains of three classes, no previous chains" 3 {clk_core clk_tx clk_rx}
    gs::line "spec mix_all"
    gs::srand 11
    set i 0
    foreach {prefix count cell clock box} {
        k_q 30 SDFHx1 clk_core {20000 20000 70000 60000}
        t_q 20 SDFHx1 clk_tx {70000 20000 120000 60000}
        r_q 10 SDFLx1 clk_rx {20000 70000 120000 100000}
    } {
        set j 0
        foreach slot [gs::slots $count {*}$box] {
            gs::flop $prefix\[$j\] $cell {*}$slot $clock
            incr j
        }
    }
}

# Small designs of the error cases: twelve flops in a row on two chains
proc drop::small {design note} {
    begin $design place $note 2 clk_core
    gs::line "spec mix_all"
    gs::flop_row n 12 SDFHx1 20000 30240 clk_core
}

proc drop::case_error_chain_count {} {
    small drop_error_chain_count "drop: one previous chain for a spec of two"
    previous 0 [names n 0 11]
}

proc drop::case_error_ports_pair {} {
    small drop_error_ports_pair "drop: previous chains that cross the spec's port pairs"
    gs::line "previous_chain 0 scan_in\[0\] scan_out\[1\]"
    foreach name [names n 0 5] { gs::line "previous 0 $name" }
    gs::line "previous_chain 1 scan_in\[1\] scan_out\[0\]"
    foreach name [names n 6 11] { gs::line "previous 1 $name" }
}

proc drop::case_error_ports_twice {} {
    small drop_error_ports_twice "drop: two previous chains on the same port pair"
    gs::line "previous_chain 0 scan_in\[0\] scan_out\[0\]"
    foreach name [names n 0 5] { gs::line "previous 0 $name" }
    gs::line "previous_chain 1 scan_in\[0\] scan_out\[0\]"
    foreach name [names n 6 11] { gs::line "previous 1 $name" }
}

# Five of twelve previous flops match, one short of half
proc drop::case_error_match {} {
    small drop_error_match "drop: five of twelve previous flops match"
    previous 0 [concat [names n 0 2] [names g 0 2]]
    previous 1 [concat [names n 3 4] [names g 3 6]]
}

# Six of twelve match, which is half and enough
proc drop::case_match_half {} {
    small drop_match_half "drop: six of twelve previous flops match"
    previous 0 [concat [names n 0 2] [names g 0 2]]
    previous 1 [concat [names n 3 5] [names g 3 5]]
}

# Core and transmit apart: three of chain 0's eight matched flops lie outside its group
proc drop::case_error_split {} {
    begin drop_error_split place "drop: a previous chain with three of eight flops outside its group" 2 {clk_core clk_tx}
    set core [column c 5 SDFHx1 20 20 2.16 clk_core]
    set tx [column t 8 SDFHx1 40 20 2.16 clk_tx]
    previous 0 [concat $core [lrange $tx 0 2]]
    previous 1 [lrange $tx 3 end]
}

# Two of eight, a quarter, which is no split: the two become class changes
proc drop::case_split_quarter {} {
    begin drop_split_quarter place "drop: a previous chain with two of eight flops outside its group" 2 {clk_core clk_tx}
    set core [column c 6 SDFHx1 20 20 2.16 clk_core]
    set tx [column t 8 SDFHx1 40 20 2.16 clk_tx]
    previous 0 [concat $core [lrange $tx 0 1]]
    previous 1 [lrange $tx 2 end]
}

proc drop::cases {} {
    lsort [lmap name [info procs ::drop::case_*] { string range [namespace tail $name] 5 end }]
}

proc drop::write_case {name folder} {
    case_$name
    set path [file join $folder drop_$name.snap]
    gs::write $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    rp::write $path [string map {tests/unit/gensnap.tcl src/planner/tests/drop.tcl} $text]
}

proc drop::snapshot {name} {
    variable folder
    return [file join $folder drop_$name.snap]
}

# Running and loading

# A copy of FILE without the lines whose keyword is in KEYS (and stat lines named change_*)
proc drop::strip {path keys tag} {
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] \n] {
        set key [lindex [dc::fields $line] 0]
        if {$key in $keys} continue
        if {$key eq "stat" && [string match change_* [lindex [dc::fields $line] 1]]} continue
        lappend lines $line
    }
    close $handle
    return [rp::write [file join $t::work [file rootname [file tail $path]].$tag.txt] [join $lines \n]]
}

proc drop::file_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc drop::run {snapPath} {
    set result [t::run_planner $snapPath]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for [file tail $snapPath] (status [dict get $result status]: [dict get $result stderr])"
    }
    return [dict get $result plan]
}

# Loads a drop snapshot and its plan for both kinds of checks: the plan checks of every pass see
# the files without their drop lines, the change checks see them whole
proc drop::load {snapPath planPath} {
    pc::load [strip $snapPath {previous_chain previous} snap] [strip $planPath [dict keys $dc::planKeys] plan]
    dc::load $snapPath $planPath
}

proc drop::plan {name} {
    set path [snapshot $name]
    set plan [run $path]
    load $path $plan
    return $plan
}

# The planner's checks that hold for a drop plan; the fresh allocation rules do not
proc drop::plan_checks {} {
    global PC
    set failures {}
    foreach check {check_format check_coverage check_chains check_classes check_lockups check_gates
                   check_preserved check_hop_lines check_hop_limits check_protected check_buffers
                   check_port_buffers check_stats} {
        lappend failures {*}[pc::$check]
    }
    if {$PC(pass) == 2} {
        lappend failures {*}[pc::check_hold_cells] {*}[pc::check_hold_prediction]
    }
    return $failures
}

proc drop::chain {id} { dc::chain_flops $id }

# Two lists with the same elements in the same order, whatever their quoting
proc drop::same {a b} { expr {[lmap x $a { set x }] eq [lmap x $b { set x }]} }

proc drop::broken_lines {} {
    global DP
    return $DP(broken)
}

proc drop::expect_stat {name value} {
    set have [dc::stat $name]
    if {$have eq "" || $have != $value} { t::fail "stats: $name is \"$have\", expected $value" }
}

proc drop::expect_broken {expected} {
    set have [lsort [lmap line [broken_lines] { join [lrange $line 1 3] " " }]]
    set want [lsort [lmap line $expected { join $line " " }]]
    if {$have ne $want} { t::fail "hops: broken {[join $have {; }]}, expected {[join $want {; }]}" }
}

# The plan's added flops go where a minimum-cost assignment puts them
proc drop::check_assignment {} {
    global DP DF
    foreach line $DP(added) { set limits([lindex $line 0]) [dc::limit_of [lindex $line 0]] }
    set result [dc::assignment limits]
    if {$result eq ""} { return [list "assignment: an added flop has no chain that allows it"] }
    lassign $result optimum planned
    puts [format "assignment: the plan's added flops cost %s um, the optimum is %.2f um" $planned $optimum]
    if {$planned eq "inf" || $planned > $optimum + 0.05} {
        return [list "assignment: the added flops cost $planned um, a minimum-cost assignment gives [format %.2f $optimum] um"]
    }
    return {}
}

# With moves for wire the added flops share one assignment with the survivors, so the assignment
# of added flops alone is checked only without them
proc drop::check_all {} {
    global DP
    set failures [plan_checks]
    lappend failures {*}[dc::check_pass1]
    if {![llength [lsearch -all -index 3 $DP(moved) wire]]} { lappend failures {*}[check_assignment] }
    lappend failures {*}[dc::check_new_pieces]
    return $failures
}

# Tests

# Without previous lines the planner writes no change figure
proc test::drop_fresh {} {
    global DP
    foreach path [list [file join $t::cases allocation_ties.snap] [file join $t::cases hold_turn.snap] \
                      [drop::snapshot base]] {
        set plan [drop::run $path]
        pc::load $path $plan
        t::require [pc::check_all]
        dc::read_plan $plan DP
        t::require [dc::check_fresh]
    }
}

# Previous chains equal to a fresh plan's chains: the plan is that plan, with every hop kept
proc test::drop_unchanged {} {
    global DP
    set base [drop::snapshot base]
    set fresh [drop::run $base]
    dc::read_plan $fresh DP
    set handle [open $base]
    set text [read $handle]
    close $handle
    append text "spec option change_cost_um 20\n"
    foreach id $DP(chains) {
        append text "previous_chain $id scan_in\[$id\] scan_out\[$id\]\n"
        foreach flop [dc::chain_flops $id] { append text "previous $id $flop\n" }
    }
    set snapPath [rp::write [file join $t::work drop_unchanged.snap] $text]
    set plan [drop::run $snapPath]
    drop::load $snapPath $plan
    t::require [drop::check_all]
    set kept [drop::strip $plan [dict keys $dc::planKeys] unchanged]
    t::require [compare_files $fresh $kept]
    drop::expect_stat change_hops_kept [dc::stat change_hops_previous]
    drop::expect_stat change_survivors_kept [dc::stat change_previous_flops]
    if {[llength [drop::broken_lines]]} { t::fail "hops: [llength [drop::broken_lines]] broken lines, expected none" }
}

# D1: the added flops fill the rooms, no survivor moves
proc test::drop_bunched {} {
    drop::plan bunched
    t::require [drop::check_all]
    drop::expect_stat change_balance_minimum 0
    drop::expect_stat change_balance_moves 0
    drop::expect_stat change_survivors 54
    drop::expect_stat change_survivors_kept 54
    drop::expect_stat change_added 12
    drop::expect_stat change_gone_not_found 6
    foreach id {0 1 2} {
        set length [llength [drop::chain $id]]
        if {$length != 22} { t::fail "balance: chain $id holds $length flops, the rooms give 22" }
    }
}

# Survivors move for wire, none for balance, and each chain ends on one column. With a move cost
# above the wire that a move saves, every survivor stays.
proc test::drop_interleaved {} {
    set path [drop::snapshot interleaved]
    drop::plan interleaved
    t::require [drop::check_all]
    drop::expect_stat change_balance_minimum 0
    drop::expect_stat change_balance_moves 0
    drop::expect_stat change_moves 12
    set moved [dc::stat wire_um]
    foreach id {0 1} {
        set columns [lsort -unique [lmap flop [drop::chain $id] { string index $flop 0 }]]
        if {[llength $columns] != 1} { t::fail "moves: chain $id holds flops of columns $columns" }
    }

    set handle [open $path]
    set text [read $handle]
    close $handle
    append text "spec option move_cost_um 1000\n"
    set snapPath [rp::write [file join $t::work drop_interleaved_stay.snap] $text]
    drop::load $snapPath [drop::run $snapPath]
    t::require [drop::check_all]
    drop::expect_stat change_moves 0
    drop::expect_stat change_survivors_kept 24
    if {[dc::stat wire_um] <= $moved} { t::fail "moves: [dc::stat wire_um] um without moves, $moved um with them" }
}

# D2: four balance moves, each straight from chain 0 to chain 3, the four flops nearest to it
proc test::drop_far_excess {} {
    global DP
    drop::plan far_excess
    t::require [drop::check_all]
    drop::expect_stat change_balance_minimum 4
    drop::expect_stat change_balance_moves 4
    set moves [lsort [lmap line $DP(moved) { join $line " " }]]
    set want [lsort [lmap j {0 1 2 3} { string cat "e_q\[$j\] 0 3 balance" }]]
    if {$moves ne $want} { t::fail "balance: moved {[join $moves {; }]}, expected {[join $want {; }]}" }
    foreach id {1 2} {
        foreach flop [drop::chain $id] {
            if {![string match c${id}_q* $flop]} { t::fail "balance: $flop passes through chain $id" }
        }
    }
}

# D3: the status flops are class changes on the core chains, two each by the rooms of the
# group bound, and none is left off
proc test::drop_class_change {} {
    global DP DF
    drop::plan class_change
    t::require [drop::check_all]
    drop::expect_stat change_class 4
    drop::expect_stat change_added 4
    drop::expect_stat change_balance_minimum 0
    # two core survivors move to chain 0 for wire, so that all four class changes share one
    # excursion on chain 1
    drop::expect_stat change_moves 2
    drop::expect_stat change_survivors_kept 74
    set count {0 0 1 0}
    foreach j {0 1 2 3} {
        set name status_q\[$j\]
        set line [lsearch -inline -index 0 -exact $DP(added) $name]
        if {$line eq "" || [lindex $line 2] ne "class"} { t::fail "class: $name has no added line with class" }
        if {![info exists DF(chainOf,$name)]} { t::fail "class: $name is on no chain"; continue }
        if {$DF(chainOf,$name) ni {0 1}} { t::fail "class: $name is on chain $DF(chainOf,$name), not a core chain" }
        if {$DF(classOf,$name) ne "clk_core/rise"} { t::fail "class: $name is written as $DF(classOf,$name)" }
    }
    foreach id {0 1} {
        set length [llength [drop::chain $id]]
        if {$length != 23} { t::fail "balance: core chain $id holds $length flops, the group bound gives 23" }
    }
}

# Distance from FLOP to the nearest of NAMES, in um
proc drop::nearest {flop names} {
    lindex [lsort -real [lmap other $names { dc::distance $flop $other }]] 0
}

proc drop::expect_on {names id} {
    global DF
    foreach name $names {
        set on [expr {[info exists DF(chainOf,$name)] ? $DF(chainOf,$name) : "none"}]
        if {$on ne $id} { t::fail "pieces: $name is on chain $on, expected chain $id" }
    }
}

# New pieces of FLOP on chain ID where the class order allows them: the cheapest cost, and the
# cheapest of those whose bridges are both within the flop's limit ("" where none is)
proc drop::piece_figures {flop id} {
    set cheapest ""
    set allowed ""
    foreach entry [dc::piece_costs $flop $id] {
        lassign $entry cost bridge
        if {$cheapest eq "" || $cost < $cheapest} { set cheapest $cost }
        if {$bridge <= [dc::limit_of $flop] && ($allowed eq "" || $cost < $allowed)} { set allowed $cost }
    }
    return [list $cheapest $allowed]
}

# D4: the added fall flops go to chain 1, which holds their class, and chain 0 gets no new piece
proc test::drop_new_class {} {
    drop::plan new_class
    t::require [drop::new_class_geometry new_class [drop::names k0_q 0 17] [drop::names f_q 0 3]]
    t::require [drop::check_all]
    drop::expect_on [drop::names a_q 0 3] 1
}

# The cases as their comments give them: chain 0 nearer than chain 1's fall flops, and no fall
# piece on chain 0 whose bridges are within the limit
proc drop::new_class_geometry {case near far} {
    set failures {}
    foreach name [names a_q 0 3] {
        set toNear [nearest $name $near]
        set toFar [nearest $name $far]
        lassign [piece_figures $name 0] cheapest allowed
        if {$toNear >= $toFar || $allowed ne ""} {
            lappend failures [format "case: %s of %s is %.1f um from chain 0 and %.1f um from the fall flops of chain 1, and %s" \
                $name $case $toNear $toFar [expr {$allowed eq "" ? "no piece on chain 0 is within the limit" : "a piece on chain 0 within the limit costs $allowed um"}]]
        }
    }
    return $failures
}

# D4 as the review gives it: no new piece whose bridges pass the hop limit, so the added flops go
# to the chain that holds their class
proc test::drop_new_piece {} {
    drop::plan new_piece
    t::require [drop::new_class_geometry new_piece [drop::names k0_q 0 30] [drop::names f_q 0 3]]
    t::require [drop::check_all]
    drop::expect_on [drop::names a_q 0 3] 1
}

# a_q[0] leads chain 0 as a piece of its own, and a_q[1] goes to chain 1's fall piece although
# chain 0 is nearer and has room
proc test::drop_piece_head {} {
    drop::plan piece_head
    set fall [drop::names f_q 0 3]
    lassign [drop::piece_figures a_q\[0\] 0] - head
    set toFall [drop::nearest a_q\[0\] $fall]
    if {$head eq "" || $head > $toFall - 10} {
        t::fail [format "case: a_q\[0\]'s piece on chain 0 costs %s um, its fall flops on chain 1 lie %.1f um away" $head $toFall]
    }
    lassign [drop::piece_figures a_q\[1\] 0] - head
    set toFall [drop::nearest a_q\[1\] $fall]
    set toChain [drop::nearest a_q\[1\] [drop::names k0_q 0 10]]
    if {$head eq "" || $head < $toFall + 10 || 2 * $toChain > $toFall} {
        t::fail [format "case: a_q\[1\]'s piece on chain 0 costs %s um, chain 0 lies %.1f um and its fall flops on chain 1 %.1f um away" \
            $head $toChain $toFall]
    }
    t::require [drop::check_all]
    drop::expect_on {a_q[0]} 0
    drop::expect_on {a_q[1]} 1
    if {[lindex [drop::chain 0] 0] ne "a_q\[0\]"} { t::fail "pieces: chain 0 is {[drop::chain 0]}, a_q\[0\] does not lead it" }
    drop::expect_stat change_added 2
    drop::expect_stat change_balance_moves 0
}

# r_q's piece on chain 0 would cost less than chain 1, but its bridges pass the hop limit
proc test::drop_piece_limit {} {
    drop::plan piece_limit
    lassign [drop::piece_figures r_q 0] cheapest allowed
    set toChain [drop::nearest r_q [drop::names k_q 0 23]]
    if {$allowed ne "" || $cheapest > $toChain - 10} {
        t::fail [format "case: r_q's piece on chain 0 costs %.1f um (%s within the limit), chain 1 lies %.1f um away" \
            $cheapest [expr {$allowed eq "" ? "none" : $allowed}] $toChain]
    }
    t::require [drop::check_all]
    drop::expect_on {r_q} 1
}

# D5: no move although chain 1 is two short
proc test::drop_one_short {} {
    drop::plan one_short
    t::require [drop::check_all]
    drop::expect_stat change_balance_minimum 0
    drop::expect_stat change_balance_moves 0
    drop::expect_stat change_gone_not_found 2
    set lengths [lmap id {0 1 2 3} { llength [drop::chain $id] }]
    if {$lengths ne {52 50 52 52}} { t::fail "balance: chains hold {$lengths}, expected {52 50 52 52}" }
}

# Matching rules and their reasons
proc test::drop_matching {} {
    global DP
    drop::plan matching
    t::require [drop::check_all]
    set gone [lsort [lmap line $DP(gone) { join $line " " }]]
    set want [lsort {{ghost_q 0 not_found} {u_inv_old 1 not_found} {ex_q 1 excluded} {dt_q 1 dont_touch}}]
    if {$gone ne $want} { t::fail "matching: gone {[join $gone {; }]}, expected {[join $want {; }]}" }
    set added [lmap line $DP(added) { join $line " " }]
    if {$added ne {{sw_q 0 class}}} { t::fail "matching: added {[join $added {; }]}, expected {sw_q 0 class}" }
    foreach {name value} {change_previous_flops 25 change_matched 23 change_survivors 20 change_class 1
                          change_gone_not_found 2 change_gone_excluded 1 change_gone_dont_touch 1} {
        drop::expect_stat $name $value
    }
}

# Errors of the previous chains: status 2, one message naming the error, no plan
set ::dropErrors {
    error_chain_count {previous chain count}
    error_ports_pair {previous ports}
    error_ports_twice {previous ports}
    error_match {previous chains do not match}
    error_split {previous chain split}
}

foreach {name message} $::dropErrors {
    proc test::drop_$name {} [string map [list NAME $name MESSAGE $message] {
        set result [t::run_planner [drop::snapshot NAME]]
        t::require [drop::error_check $result {MESSAGE}]
        # a plan left by an earlier run goes too
        set stale [file join $t::work stale_plan.txt]
        rp::write $stale "alnasl-plan 1\n"
        if {[catch {exec $t::planner [drop::snapshot NAME] $stale 2>@1}] == 0} {
            t::fail "error: NAME exits 0 over a stale plan"
        }
        if {[file exists $stale]} { t::fail "error: NAME leaves the stale plan in place" }
    }]
}

proc drop::error_check {result message} {
    set failures {}
    if {[dict get $result status] ne "2"} { lappend failures "error: exit status [dict get $result status], not 2" }
    if {[dict get $result written]} { lappend failures "error: a plan was written" }
    if {[dict get $result temporary]} { lappend failures "error: a temporary plan was left" }
    set lines [split [dict get $result stderr] \n]
    if {[llength $lines] != 1 || ![string match "alnasl-plan: $message: *" [lindex $lines 0]]} {
        lappend failures "error: expected one line \"alnasl-plan: $message: ...\", got \"[dict get $result stderr]\""
    }
    return $failures
}

# The bounds of the last two checks: half the flops matching, and a quarter outside the group
proc test::drop_match_half {} {
    drop::plan match_half
    t::require [drop::check_all]
    drop::expect_stat change_matched 6
    drop::expect_stat change_gone_not_found 6
}

proc test::drop_split_quarter {} {
    global DF
    drop::plan split_quarter
    t::require [drop::check_all]
    drop::expect_stat change_class 2
    foreach name {t[0] t[1]} {
        if {![info exists DF(chainOf,$name)] || $DF(chainOf,$name) ne "1"} { t::fail "class: $name is not on chain 1, the transmit chain" }
    }
}

# Reasons

proc test::drop_class_order {} {
    global DP
    drop::plan class_order
    t::require [drop::check_all]
    # a rise flop never leads a fall flop, so the hop into the fall run breaks for class; the hop
    # out of it may come back when the rise runs are improved after they are joined
    set broken [lmap line $DP(broken) { join [lrange $line 1 3] " " }]
    if {"r_q\[2\] f_q\[0\] class" ni $broken} { t::fail "hops: r_q\[2\] to f_q\[0\] is not broken for class (broken: [join $broken {; }])" }
    foreach line $broken {
        if {[lindex $line 0] eq "f_q\[1\]" && [lindex $line 2] ne "class"} { t::fail "hops: $line, the hop out of the fall run breaks for class" }
    }
    set order [drop::chain 0]
    if {![drop::same [lrange $order 0 1] {f_q[0] f_q[1]}]} { t::fail "class: chain 0 is {$order}, the fall piece does not lead" }
}

# Broken hops of a case whose reasons follow from the hop limit alone
proc drop::limit_reasons {} {
    global DP S N0
    set failures {}
    foreach line $DP(broken) {
        lassign $line id driver load reason
        set length [pc::distance_um S [pc::centre S N0 $driver] [pc::centre S N0 $load]]
        set want [expr {$length > [dc::limit_of $driver] ? "limit" : "wire"}]
        if {$reason ne $want} {
            lappend failures [format "hops: %s to %s (%.1f um, limit %.1f um) has reason %s, expected %s" \
                $driver $load $length [dc::limit_of $driver] $reason $want]
        }
    }
    return $failures
}

proc test::drop_limit {} {
    global S N0
    drop::plan limit
    set length [pc::distance_um S [pc::centre S N0 a_q\[1\]] [pc::centre S N0 x_q]]
    if {$length <= [dc::limit_of a_q\[1\]] + 5} { t::fail [format "case: the hop into x_q is %.1f um, not past the limit" $length] }
    t::require [drop::check_all]
    t::require [drop::limit_reasons]
    set order [drop::chain 0]
    if {[lsearch -exact $order x_q] != 5} { t::fail "hops: x_q is not between a_q\[4\] and b_q\[0\] ({$order})" }
    if {[llength [lsearch -all -index 3 $::DP(broken) limit]] != 1} { t::fail "hops: expected one hop broken for limit: $::DP(broken)" }
}

# Wire of chain 0 from its scan-in port to its scan-out port, in um between centres
proc drop::wire {flops} {
    global S N0
    set points [list [pc::port_xy S scan_in\[0\]]]
    foreach flop $flops { lappend points [pc::centre S N0 $flop] }
    lappend points [pc::port_xy S scan_out\[0\]]
    set total 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] { set total [expr {$total + [pc::distance_um S $a $b]}] }
    return $total
}

proc drop::row_saving {} {
    set built [concat [names a_q 0 2] a_q\[9\] [names a_q 3 8]]
    expr {[wire $built] - [wire [names a_q 0 9]]}
}

proc test::drop_slack {} {
    drop::plan slack
    set saving [drop::row_saving]
    if {$saving < 15 + 2 || $saving > 30 - 2} { t::fail [format "case: putting a_q\[9\] back saves %.2f um, not between one and two change costs" $saving] }
    t::require [drop::check_all]
    drop::expect_broken {{a_q[2] a_q[9] slack} {a_q[9] a_q[3] wire}}
    set order [drop::chain 0]
    if {![drop::same $order [drop::names a_q 0 9]]} { t::fail "order: chain 0 is {$order}" }
}

# The hand edit stays, since undoing it saves less than the change costs of its two hops
proc test::drop_hand_edit {} {
    drop::plan hand_edit
    t::require [drop::check_all]
    drop::expect_broken {}
    set want [concat [drop::names a_q 0 2] a_q\[9\] [drop::names a_q 3 8]]
    if {![drop::same [drop::chain 0] $want]} { t::fail "order: chain 0 is {[drop::chain 0]}, the hand edit was {$want}" }
}

# Pass 2: the cheapest order by the reorder's cost plus the change cost of the previous hops
# each order breaks
proc drop::turn_expected {cost} {
    set previous {{a0 a1} {a1 b0} {b0 b1}}
    set best ""
    set bestCost ""
    set second ""
    foreach order [reorder::permutations {a0 a1 b0 b1}] {
        set pairs [lmap d [lrange $order 0 end-1] l [lrange $order 1 end] { list $d $l }]
        set broken 0
        foreach hop $previous { if {$hop ni $pairs} { incr broken } }
        set total [expr {[reorder::cost $order] + $cost * $broken}]
        if {$bestCost eq "" || $total < $bestCost} {
            set second $bestCost
            set best $order
            set bestCost $total
        } elseif {$second eq "" || $total < $second} {
            set second $total
        }
    }
    return [list $best $bestCost $second]
}

proc drop::turn_test {name cost} {
    global DP
    drop::plan $name
    lassign [turn_expected $cost] best bestCost second
    puts [format "order: the cheapest is {%s} at %.2f um, the next at %.2f um" $best $bestCost $second]
    if {$second - $bestCost < 1.0} { t::fail "case: two orders within 1 um of each other" }
    t::require [plan_checks]
    t::require [dc::check_format]
    t::require [dc::check_pass2]
    t::require [reorder::check_order $best [dc::chain_flops 0]]
    return $best
}

proc test::drop_turn_cheap {} {
    set best [drop::turn_test turn_cheap 5]
    if {$best ne {b0 b1 a0 a1}} { t::fail "case: the turn is not the cheapest order" }
    drop::expect_broken {{a1 b0 hold}}
    drop::expect_stat change_broken_hold 1
    if {[reorder::stat hold_cells] ne "0"} { t::fail "hold: [reorder::stat hold_cells] delay cells after the turn" }
}

proc test::drop_turn_dear {} {
    set best [drop::turn_test turn_dear 60]
    if {$best ne {a0 a1 b0 b1}} { t::fail "case: the chain as built is not the cheapest order" }
    drop::expect_broken {}
    set cells [pc::hop_cells b0 SI]
    if {![llength $cells]} { t::fail "hold: no delay cell on the kept hop from a1 to b0" }
}

proc test::drop_pass2_wire {} {
    global S N0
    drop::plan pass2_wire
    set built [concat a0 a1 a2 a9 a3 a4 a5 a6 a7 a8]
    set sorted {a0 a1 a2 a3 a4 a5 a6 a7 a8 a9}
    set saving [expr {[reorder::cost $built] - [reorder::cost $sorted]}]
    if {$saving < 2 * 5 + 2} { t::fail [format "case: putting a9 back saves %.2f um" $saving] }
    t::require [plan_checks_pass2]
    t::require [reorder::check_order $sorted [dc::chain_flops 0]]
    drop::expect_broken {{a2 a9 wire} {a9 a3 wire}}
}

# The flop new since pass 1 goes between a3 and a4, and only that hop breaks
proc test::drop_pass2_added {} {
    global DP
    drop::plan pass2_added
    set built {a0 a1 a2 a3 a4 a5 a6 a7}
    set base [reorder::wire $built]
    set costs {}
    for {set k 0} {$k <= 8} {incr k} { lappend costs [expr {[reorder::wire [linsert $built $k n0]] - $base}] }
    set others [lsort -real [lreplace $costs 4 4]]
    if {[lindex $costs 4] + 5 > [lindex $others 0] - 2} {
        t::fail [format "case: n0 costs %.1f um between a3 and a4 and %.1f um elsewhere" [lindex $costs 4] [lindex $others 0]]
    }
    t::require [plan_checks_pass2]
    t::require [reorder::check_order {a0 a1 a2 a3 n0 a4 a5 a6 a7} [dc::chain_flops 0]]
    drop::expect_broken {{a3 a4 added}}
    set added [lmap line $DP(added) { join $line " " }]
    if {$added ne {{n0 0 new}}} { t::fail "matching: added {[join $added {; }]}, expected {n0 0 new}" }
    foreach {name value} {change_moves 0 change_broken_added 1 change_added 1 change_hops_kept_before 7
                          change_hops_kept 6} {
        drop::expect_stat $name $value
    }
    set change [lmap line $DP(change) { join $line " " }]
    set want "0 survivors_kept 8 moved_in 0 moved_out 0 added 1 gone 0 hops_survivors 7 hops_kept 6"
    if {$change ne [list $want]} { t::fail "change: {[join $change {; }]}, expected {$want}" }
}

proc plan_checks_pass2 {} {
    set failures [drop::plan_checks]
    lappend failures {*}[dc::check_format] {*}[dc::check_pass2]
    return $failures
}

proc drop::swap_saving {} {
    set lower {}
    set upper {}
    foreach i {0 1 2 3 4 5 6 7} { lappend lower a$i; lappend upper b$i }
    set before [expr {[swap_wire 0 $lower] + [swap_wire 1 $upper]}]
    set after [expr {[swap_wire 0 [lreplace $lower 3 3 b3]] + [swap_wire 1 [lreplace $upper 3 3 a3]]}]
    return [expr {$before - $after}]
}

proc drop::swap_wire {id flops} {
    global S N0
    set points [list [pc::port_xy S scan_in\[$id\]]]
    foreach flop $flops { lappend points [pc::centre S N0 $flop] }
    lappend points [pc::port_xy S scan_out\[$id\]]
    set total 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] { set total [expr {$total + [pc::distance_um S $a $b]}] }
    return $total
}

proc test::drop_swap_cheap {} {
    global DP
    drop::plan swap_cheap
    set saving [drop::swap_saving]
    if {$saving < 4 * 1 + 2 || $saving > 4 * 5 - 2} { t::fail [format "case: the swap saves %.2f um" $saving] }
    t::require [plan_checks_pass2]
    set moves [lsort [lmap line $DP(moved) { join $line " " }]]
    if {$moves ne {{a3 0 1 wire} {b3 1 0 wire}}} { t::fail "moves: {[join $moves {; }]}, expected a3 0 to 1 and b3 1 to 0 for wire" }
    drop::expect_stat change_moves 2
    # the hops around the two flops break; the reorder may break others for wire as well
    set broken [lmap line $DP(broken) { join [lrange $line 1 3] " " }]
    foreach hop {{a2 a3 wire} {a3 a4 wire} {b2 b3 wire} {b3 b4 wire}} {
        if {[join $hop " "] ni $broken} { t::fail "hops: [join $hop { }] is not among the broken hops {[join $broken {; }]}" }
    }
    foreach line $broken {
        if {[lindex $line 2] ne "wire"} { t::fail "hops: $line, where every hop meets hold" }
    }
}

proc test::drop_swap_dear {} {
    global DP
    drop::plan swap_dear
    t::require [plan_checks_pass2]
    if {[llength $DP(moved)]} { t::fail "moves: $DP(moved), expected none" }
    drop::expect_stat change_moves 0
    drop::expect_broken {}
}

# The committed cases are what the builders write now
proc test::drop_cases_current {} {
    reorder::check_cases_current drop
}

# Plans edited by hand, each fed to the change checks, which must catch it
proc test::checker_drop_checks {} {
    set snapPath [drop::snapshot bunched]
    set plan [drop::run $snapPath]
    dc::load $snapPath $plan
    t::require [dc::check_pass1]
    set handle [open $plan]
    set text [read $handle]
    close $handle

    set broken [lsearch -inline -all -regexp [split $text \n] {^broken }]
    set changes [lsearch -inline -all -regexp [split $text \n] {^change }]
    set edits [list \
        hops "a broken line dropped" [list [lindex $broken 0] ""] "*not kept and has no broken line*" \
        hops "a gone hop given another reason" [list [lsearch -inline $broken "* gone"] \
            [regsub { gone$} [lsearch -inline $broken "* gone"] " wire"]] "*first that holds is gone*" \
        stats "a kept count one too high" [list [lsearch -inline -regexp [split $text \n] {^stat change_hops_kept }] \
            "stat change_hops_kept [expr {[dc::stat change_hops_kept] + 1}]"] "*change_hops_kept*" \
        matching "an added flop called a class change" [list [lsearch -inline -regexp [split $text \n] {^added }] \
            [regsub { new$} [lsearch -inline -regexp [split $text \n] {^added }] " class"]] "*class change*" \
        change "a change line dropped" [list [lindex $changes 0] ""] "*no change line for chain*" \
        change "a change line's kept hops one too high" [list [lindex $changes 1] \
            [regsub {hops_kept ([0-9]+)$} [lindex $changes 1] "hops_kept [expr {[lindex [dc::fields [lindex $changes 1]] end] + 1}]"]] \
            "*chain 1 gives hops_kept*" \
        change "a change line's figures out of order" [list [lindex $changes 2] \
            [string map {{moved_in} {moved_out} {moved_out} {moved_in}} [lindex $changes 2]]] "*chain 2 gives*, expected*" \
    ]
    foreach {kind what edit pattern} $edits {
        lassign $edit from to
        if {$from eq ""} { t::fail "checker: the plan has no line for \"$what\""; continue }
        set path [rp::write [file join $t::work edited.txt] [rp::edit $text $from $to]]
        dc::load $snapPath $path
        t::expect_caught $kind $what [dc::check_pass1] $pattern
    }

    # a survivor moved with no moved line, and a balance move that is not needed
    set survivor [lsearch -inline -regexp [split $text \n] {^survivor c1_q}]
    if {$survivor ne ""} {
        lassign [dc::fields $survivor] - name
        set edited "${text}moved $name 1 0 balance\n"
        dc::load $snapPath [rp::write [file join $t::work moved.txt] $edited]
        t::expect_caught balance "a balance move beyond the minimum" [dc::check_balance]
    } else {
        t::fail "checker: the plan has no survivor line of chain 1"
    }
}

# The checks of new pieces and of the assignment, on plans made by hand
proc test::checker_drop_pieces {} {
    global DP
    set snapPath [drop::snapshot new_class]
    set plan [drop::run $snapPath]
    drop::load $snapPath $plan
    t::require [dc::check_new_pieces]
    t::require [drop::check_assignment]
    # a_q[0] moved to the head of chain 0 as a piece of its own
    set handle [open $plan]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set moved 0
    foreach line $lines {
        set f [dc::fields $line]
        if {[lindex $f 0] eq "elem" && [lindex $f 2] eq "a_q\[0\]"} continue
        if {[lindex $f 0] eq "elem" && [lindex $f 1] eq "0" && !$moved} {
            lappend kept "elem 0 a_q\[0\] SI QN 1 clk_tx/fall"
            set moved 1
        }
        if {[lindex $f 0] eq "added" && [lindex $f 1] eq "a_q\[0\]"} { set line "added a_q\[0\] 0 new" }
        lappend kept $line
    }
    set path [rp::write [file join $t::work piece.txt] [join $kept \n]]
    drop::load $snapPath $path
    t::expect_caught pieces "a new piece at the head of chain 0" [dc::check_new_pieces]
    t::expect_caught assignment "an added flop on a chain that its limit bars" [drop::check_assignment]
}

# The assignment check on piece_head with a_q[1] on chain 0 after a_q[0], the nearer chain by
# distance but not by the cost of a new piece
proc test::checker_drop_piece_cost {} {
    set snapPath [drop::snapshot piece_head]
    set plan [drop::run $snapPath]
    drop::load $snapPath $plan
    t::require [drop::check_assignment]
    set kept {}
    foreach line [split [drop::file_text $plan] \n] {
        set f [dc::fields $line]
        if {[lindex $f 0] eq "elem" && [lindex $f 2] eq "a_q\[1\]"} continue
        lappend kept $line
        if {[lindex $f 0] eq "elem" && [lindex $f 2] eq "a_q\[0\]"} { lappend kept "elem 0 a_q\[1\] SI QN 1 clk_tx/fall" }
        if {[lindex $f 0] eq "added" && [lindex $f 1] eq "a_q\[1\]"} { lset kept end "added a_q\[1\] 0 new" }
    }
    drop::load $snapPath [rp::write [file join $t::work piece_cost.txt] [join $kept \n]]
    t::expect_caught assignment "a_q\[1\] on chain 0, the nearer chain" [drop::check_assignment]
}

# Pass-2 plans edited by hand: each round's lines and stats count only what it changed, and the
# other figures are the state it leaves
proc test::checker_drop_pass2 {} {
    foreach {name what from to kind pattern} {
        turn_cheap "a hold break called added" "broken 0 a1 b0 hold" "broken 0 a1 b0 added"
            pass2 "*reason added*"
        turn_cheap "a pass-1 break counted again" "stat change_cost_um 5"
            "stat change_broken_gone 2\nstat change_cost_um 5" stats "*change_broken_gone*"
        turn_cheap "a hold count of two for one line" "stat change_broken_hold 1" "stat change_broken_hold 2"
            stats "*change_broken_hold*"
        turn_cheap "kept hops before taken from the chains it leaves" "stat change_hops_kept_before 3"
            "stat change_hops_kept_before 2" stats "*change_hops_kept_before*"
        turn_cheap "a change line of the chains as built"
            "change 0 survivors_kept 4 moved_in 0 moved_out 0 added 0 gone 0 hops_survivors 3 hops_kept 2"
            "change 0 survivors_kept 4 moved_in 0 moved_out 0 added 0 gone 0 hops_survivors 3 hops_kept 3"
            change "*hops_kept*"
        pass2_added "an added break called wire" "broken 0 a3 a4 added" "broken 0 a3 a4 wire"
            pass2 "*first that holds is added*"
        pass2_added "the new flop left without its added line" "added n0 0 new" ""
            matching "*n0*"
    } {
        set snapPath [drop::snapshot $name]
        set text [drop::file_text [drop::run $snapPath]]
        if {[catch {rp::edit $text $from [string map {\\n \n} $to]} edited]} {
            t::fail "checker: the $name plan has no line \"$from\" for \"$what\""
            continue
        }
        drop::load $snapPath [rp::write [file join $t::work edited_$name.txt] $edited]
        t::expect_caught $kind $what [dc::check_pass2] $pattern
    }
}

# A case that differs from what its builder writes
proc test::checker_drop_cases {} {
    reorder::check_edited_case drop bunched {c0_q[0] SDFHx1_ASAP7_75t_R} {c0_q[0] SDFLx1_ASAP7_75t_R} \
        test::drop_cases_current *drop_bunched.snap*
}

if {[lindex $argv 0] eq "-write"} {
    source [file join $drop::unit gensnap.tcl]
    source [file join $drop::unit refplan.tcl]
    file mkdir [lindex $argv 1]
    foreach name [drop::cases] { drop::write_case $name [lindex $argv 1] }
    exit 0
}

source [file join $drop::unit run.tcl]
