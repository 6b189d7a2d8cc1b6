# Planner tests; each checker_ test feeds the same checks a right and a wrong plan

namespace eval test {}

# Synchronizers found by structure in each case
set ::synchronizers {
    sync2 {u_sync.stage1 u_sync.stage2}
    sync3 {u_sync3.stage1 u_sync3.stage2 u_sync3.stage3 u_sync4.stage1 u_sync4.stage2 u_sync4.stage3 u_sync5.stage1}
    reset_sync {u_rst_sync.stage1 u_rst_sync.stage2 u_arst.stage1 u_arst.stage2}
    input_register {u_rxv_sync.stage1 u_rxv_sync.stage2}
}

proc syncs_of {name} {
    expr {[dict exists $::synchronizers $name] ? [dict get $::synchronizers $name] : {}}
}

# Reason codes of the flops that stay off, by name
proc offs_of {name} {
    global S
    set result {}
    foreach flop [pc::flops S] {
        set code [pc::expected_code $flop [syncs_of $name]]
        if {$code eq "excluded"} {
            set detail [lindex [lmap pattern [dict keys $S(spec,exclude)] {
                expr {[pc::name_match $pattern $flop] ? [dict get $S(spec,exclude) $pattern] : [continue]}
            }] 0]
            lappend result [list $flop $code $detail]
        } elseif {$code ne ""} {
            lappend result [list $flop $code test]
        }
    }
    return $result
}

proc chainable {name} {
    global S
    lmap flop [pc::flops S] { expr {[pc::expected_code $flop [syncs_of $name]] eq "" ? $flop : [continue]} }
}

# Flops in class layout order (alnasl-scan planner, Class order and cut):
# fall classes, then rise classes, each by the mean position of its flops
proc class_order {flops} {
    global S N0 PC
    set index [expr {[pc::port_axis] eq "x" ? 0 : 1}]
    set classes [lsort -unique [lmap flop $flops { set PC(class,$flop) }]]
    set keyed {}
    foreach class $classes {
        set members [class_flops $class $flops]
        set total 0.0
        foreach flop $members { set total [expr {$total + [lindex [pc::centre S N0 $flop] $index]}] }
        lappend keyed [list [expr {[lindex [split $class /] 1] eq "fall" ? 0 : 1}] [expr {$total / [llength $members]}] $members]
    }
    set result {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend result {*}[lindex $item 2] }
    return $result
}

# Flops of a class in name order
proc class_flops {class flops} {
    global PC
    lmap flop $flops { expr {$PC(class,$flop) eq $class ? $flop : [continue]} }
}

proc latches_of_plan {} {
    global P N
    set result {}
    foreach id $P(chains) {
        foreach elem $P(elems,$id) {
            if {[dict get $elem bits] == 0} {
                set inst [dict get $elem inst]
                lappend result [list $id $inst [pc::base $N(master,$inst)] $N(pin,$inst,CLK)]
            }
        }
    }
    return $result
}

# Synchronizers (R3)

foreach name {sync2 sync3 reset_sync input_register} {
    proc test::$name {} [string map [list NAME $name] {
        t::plan NAME
        t::require [pc::check_all [syncs_of NAME]]
    }]
}

proc test::checker_sync2 {} {
    pc::load_snapshot [t::snapshot sync2]
    set flops [class_order [chainable sync2]]
    set offs [offs_of sync2]
    t::load_text sync2 [t::reference sync2 [split_even $flops 2] -offs $offs] good
    t::require [pc::check_all [syncs_of sync2]]
    # the second stage chained, as a buffers-only rule would leave it
    set text [t::reference sync2 [split_even [concat u_sync.stage2 $flops] 2] \
        -offs [lsearch -all -inline -not -index 0 $offs u_sync.stage2]]
    t::load_text sync2 $text wrong
    t::expect_caught coverage "a chained second stage" [pc::check_coverage [syncs_of sync2]]
}

proc test::checker_sync3 {} {
    pc::load_snapshot [t::snapshot sync3]
    set flops [class_order [chainable sync3]]
    set offs [offs_of sync3]
    t::load_text sync3 [t::reference sync3 [split_even $flops 2] -offs $offs] good
    t::require [pc::check_all [syncs_of sync3]]
    set text [t::reference sync3 [split_even [concat $flops u_sync3.stage3] 2] \
        -offs [lsearch -all -inline -not -index 0 $offs u_sync3.stage3]]
    t::load_text sync3 $text wrong
    t::expect_caught coverage "a chained third stage" [pc::check_coverage [syncs_of sync3]]
}

proc test::checker_reset_sync {} {
    pc::load_snapshot [t::snapshot reset_sync]
    set flops [class_order [chainable reset_sync]]
    set offs [offs_of reset_sync]
    t::load_text reset_sync [t::reference reset_sync [split_even $flops 2] -offs $offs] good
    t::require [pc::check_all [syncs_of reset_sync]]
    # the asynchronous-reset stage called no_scan_cell
    set offs [lmap off $offs {
        expr {[lindex $off 0] eq "u_arst.stage1" ? [list u_arst.stage1 no_scan_cell test] : $off}
    }]
    t::load_text reset_sync [t::reference reset_sync [split_even $flops 2] -offs $offs] wrong
    t::expect_caught coverage "a reset synchronizer stage without its code" [pc::check_coverage [syncs_of reset_sync]]
}

proc test::checker_input_register {} {
    pc::load_snapshot [t::snapshot input_register]
    set flops [chainable input_register]
    set offs [offs_of input_register]
    set order [class_order $flops]
    t::load_text input_register [t::reference input_register [split_even $order 2] -offs $offs] good
    t::require [pc::check_all [syncs_of input_register]]
    # the input register taken for a synchronizer
    set order [lsearch -all -inline -not -exact $order rx_in]
    t::load_text input_register [t::reference input_register [split_even $order 2] \
        -offs [concat $offs [list {rx_in synchronizer "first stage from rx_data"}]]] wrong
    t::expect_caught coverage "an input register called a synchronizer" [pc::check_coverage [syncs_of input_register]]
}

# Lockup latches (R5 and the boundary rules)

proc test::clock_inverter {} {
    t::plan clock_inverter
    t::require [pc::check_all]
    t::require [inverter_latches]
}

# Two latches, each typed by its launcher's cell on the launcher's inverted net
proc inverter_latches {} {
    set failures {}
    set latches [latches_of_plan]
    if {[llength $latches] != 2} { lappend failures "latches: expected two lockup latches, the plan has: $latches" }
    foreach latch $latches {
        lassign $latch id inst master clock
        if {$clock in {clk_tx_n clk_rx_n} && $master ne "DLLx1"} {
            lappend failures "latches: $inst after an SDFHx1 on $clock is $master, should be DLLx1"
        } elseif {$clock in {clk_core_n clk_aux_n} && $master ne "DHLx1"} {
            lappend failures "latches: $inst after an SDFLx1 on $clock is $master, should be DHLx1"
        } elseif {$clock ni {clk_tx_n clk_rx_n clk_core_n clk_aux_n}} {
            lappend failures "latches: $inst is clocked from $clock, not from a launcher's own inverted clock"
        }
    }
    return $failures
}

proc test::checker_clock_inverter {} {
    global S
    pc::load_snapshot [t::snapshot clock_inverter]
    set flops [pc::flops S]
    set chains [list [concat [class_flops clk_tx/fall $flops] [class_flops clk_rx/fall $flops]] \
        [concat [class_flops clk_core/rise $flops] [class_flops clk_aux/rise $flops]]]
    t::load_text clock_inverter [t::reference clock_inverter $chains] good
    t::require [pc::check_all]
    # design review R5: a DHLx1 typed from the fall class after an SDFHx1
    set second [linsert [lindex $chains 1] 3 latch]
    set wrong [list [linsert [lindex $chains 0] 3 {latch DHLx1_ASAP7_75t_R clk_tx_n}] $second]
    t::load_text clock_inverter [t::reference clock_inverter $wrong -auto 0] wrong
    t::expect_caught lockups "DHLx1 after an SDFHx1 on an inverted clock" [pc::check_lockups] "*should be DLLx1*"
    t::expect_caught latches "DHLx1 after an SDFHx1 on an inverted clock" [inverter_latches]
    # the right type on the class's port clock rather than the launcher's net
    set wrong [list [linsert [lindex $chains 0] 3 {latch DLLx1_ASAP7_75t_R clk_tx}] $second]
    t::load_text clock_inverter [t::reference clock_inverter $wrong -auto 0] wrong2
    t::expect_caught lockups "a latch on the port clock instead of the launcher's net" [pc::check_lockups] "*not clocked from*"
    t::expect_caught latches "a latch on the port clock instead of the launcher's net" [inverter_latches]
}

proc test::lockup_rules {} {
    t::plan lockup_rules
    t::require [pc::check_all]
    t::require [rules_latches]
}

# One DHLx1 between the fall pieces, one DLLx1 between the rise pieces
proc rules_latches {} {
    global P PC
    set failures {}
    set masters [lsort [lmap latch [latches_of_plan] { lindex $latch 2 }]]
    if {$masters ne {DHLx1 DLLx1}} {
        lappend failures "latches: expected one DHLx1 between the fall pieces and one DLLx1 between the rise pieces, the plan has {$masters}"
    }
    set edges {}
    foreach elem $P(elems,0) {
        if {[dict get $elem bits] == 0} continue
        set edge [lindex [split $PC(class,[dict get $elem inst]) /] 1]
        if {[lindex $edges end] ne $edge} { lappend edges $edge }
    }
    if {$edges ne {fall rise}} { lappend failures "latches: the chain's edges run $edges, should be fall then rise" }
    return $failures
}

proc test::checker_lockup_rules {} {
    global S
    pc::load_snapshot [t::snapshot lockup_rules]
    set flops [pc::flops S]
    set rx [class_flops clk_rx/fall $flops]
    set aux [class_flops clk_aux/fall $flops]
    set core [class_flops clk_core/rise $flops]
    set tx [class_flops clk_tx/rise $flops]
    t::load_text lockup_rules [t::reference lockup_rules [list [concat $rx $aux $core $tx]]] good
    t::require [pc::check_all]
    t::load_text lockup_rules [t::reference lockup_rules [list [concat $rx latch $aux latch $core latch $tx]] -auto 0] extra
    t::expect_caught lockups "a latch between a fall piece and a rise piece" [pc::check_lockups] "*does not need*"
    t::expect_caught latches "a latch between a fall piece and a rise piece" [rules_latches]
    t::load_text lockup_rules [t::reference lockup_rules [list [concat $rx latch $aux $core $tx]] -auto 0] missing
    t::expect_caught lockups "no latch between two rise pieces" [pc::check_lockups] "*has 0 latches*"
    t::load_text lockup_rules [t::reference lockup_rules [list [concat $core $tx $rx $aux]]] order
    t::expect_caught classes "rise pieces ahead of fall pieces" [pc::check_classes]
}

proc test::lockup_edge {} {
    t::plan lockup_edge
    t::require [pc::check_all]
}

proc test::checker_lockup_edge {} {
    global S
    pc::load_snapshot [t::snapshot lockup_edge]
    set flops [class_order [pc::flops S]]
    set text [t::reference lockup_edge [list $flops]]
    t::load_text lockup_edge $text right
    t::expect_caught lockups "a latch that sticks out of the core" [pc::check_lockups] "*not beside*"
    set line [lsearch -inline -glob [split $text \n] "cell scan_lockup_0_1 *"]
    set fixed [lreplace $line 3 3 [expr {[lindex $line 3] - 1350 - 810}]]
    t::load_text lockup_edge [rp::edit $text $line $fixed] left
    t::require [pc::check_all]
}

proc test::lockup_multi {} {
    t::plan lockup_multi
    t::require [pc::check_all]
}

proc test::checker_lockup_multi {} {
    global S
    pc::load_snapshot [t::snapshot lockup_multi]
    set flops [pc::flops S]
    # 31 flops on 4 chains: 8, 8, 8, 7, fall classes first
    set order [class_order $flops]
    set chains [list [lrange $order 0 7] [lrange $order 8 15] [lrange $order 16 23] [lrange $order 24 30]]
    t::load_text lockup_multi [t::reference lockup_multi $chains] good
    t::require [pc::check_all]
    # a latch clocked from the capturing flop's clock
    set text [t::reference lockup_multi $chains]
    set line [lsearch -inline -glob [split $text \n] "connect scan_lockup_* CLK *"]
    set text [rp::edit $text $line [lreplace $line 3 3 clk_tx]]
    t::load_text lockup_multi $text wrong
    t::expect_caught lockups "a latch on the capturing clock" [pc::check_lockups] "*not clocked from*"
    # a chain that is not stitched through: one SI left on its old net
    set text [t::reference lockup_multi $chains]
    set line [lsearch -inline -glob [split $text \n] "connect * SI *"]
    t::load_text lockup_multi [rp::edit $text $line ""] broken
    t::expect_caught chains "an SI left off the chain" [pc::check_chains]
    # a scan-out port left on its tie net
    set text [t::reference lockup_multi $chains]
    t::load_text lockup_multi [rp::edit_glob $text "connect @ scan_out?2? *" ""] open
    t::expect_caught chains "a scan-out port left on its tie net" [pc::check_chains]
    # a functional pin moved by the plan
    set text [t::reference lockup_multi $chains]
    t::load_text lockup_multi [string map [list "stat scan_flops" "connect core_r\[0\] D scan_en\nstat scan_flops"] $text] moved
    t::expect_caught format "a connect after the stat lines" [pc::check_format]
    t::expect_caught preserved "a functional pin moved" [pc::check_preserved]
    # a latch named for another chain, and off lines out of order
    set text [t::reference lockup_multi $chains]
    t::load_text lockup_multi [string map {scan_lockup_0_1 scan_lockup_3_1} $text] named
    t::expect_caught format "a latch named for another chain" [pc::check_format] "*not named*"
    set text [t::reference lockup_multi $chains]
    set text [string map [list "hop 0 @" "off tx_r\[1\] excluded \"x\"\noff core_r\[0\] excluded \"y\"\nhop 0 @"] $text]
    t::load_text lockup_multi $text offs
    t::expect_caught format "off lines out of order" [pc::check_format] "*sorted*"
    # a scan input connected to the net it is already on
    set text [t::reference lockup_multi $chains]
    set line [lsearch -inline -glob [split $text \n] "connect @ scan_out*"]
    t::load_text lockup_multi [rp::edit $text $line "$line\n$line"] twice
    t::expect_caught format "a port connected twice to one net" [pc::check_format] "*already on*"
    # a flop left out and the stats no longer matching
    set text [t::reference lockup_multi $chains]
    set line [lsearch -inline -glob [split $text \n] "elem 3 *"]
    t::load_text lockup_multi [rp::edit $text $line ""] lost
    t::expect_caught coverage "a flop on no chain and no off line" [pc::check_coverage]
    t::expect_caught stats "stats that disagree with the chains" [pc::check_stats]
    t::expect_caught hops "hop lines that disagree with the chains" [pc::check_hop_lines]
}

# Allocation (R10)

proc test::allocation_unmixed {} {
    t::plan allocation_unmixed
    t::require [pc::check_all]
    t::require [r10_counts]
}

# Design review R10: 8, 4 and 4 chains, at most 625, 503 and 498 flops
proc r10_counts {} {
    global P PC
    set failures {}
    array set perClass {}
    set longest 0
    foreach id $P(chains) {
        set length 0
        set classes {}
        foreach elem $P(elems,$id) {
            if {[dict get $elem bits] == 0} continue
            incr length
            set class $PC(class,[dict get $elem inst])
            if {$class ni $classes} { lappend classes $class }
        }
        foreach class $classes { incr perClass($class) }
        lappend lengthsOf([join $classes +]) $length
        set longest [expr {max($longest, $length)}]
    }
    foreach {class chains} {clk_core/rise 8 clk_tx/rise 4 clk_rx/rise 4} {
        set have [expr {[info exists perClass($class)] ? $perClass($class) : 0}]
        if {$have != $chains} { lappend failures "r10: $class has $have chains, should have $chains" }
    }
    foreach {class high} {clk_core/rise 625 clk_tx/rise 503 clk_rx/rise 498} {
        if {[info exists lengthsOf($class)] && [tcl::mathfunc::max {*}$lengthsOf($class)] != $high} {
            lappend failures "r10: $class chains reach [tcl::mathfunc::max {*}$lengthsOf($class)], should reach $high"
        }
    }
    if {$longest != 625} { lappend failures "r10: longest chain $longest, should be 625" }
    return $failures
}

proc test::allocation_mixed {} {
    t::plan allocation_mixed
    t::require [pc::check_all]
    t::require [mean_balance 9000 16]
}

proc mean_balance {flops chains} {
    global P
    set lengths [lmap id $P(chains) { llength [lsearch -all -not -exact [lmap e $P(elems,$id) { dict get $e bits }] 0] }]
    set mean [expr {double($flops) / $chains}]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > $mean + 1} { return [list "balance: longest chain $longest is more than one above the mean $mean"] }
    return {}
}

# The largest-remainder split of design review R10 gives 9/4/3
proc test::checker_allocation {} {
    global S
    pc::load_snapshot [t::snapshot allocation_unmixed]
    set flops [pc::flops S]
    set core [class_flops clk_core/rise $flops]
    set tx [class_flops clk_tx/rise $flops]
    set rx [class_flops clk_rx/rise $flops]
    set good {}
    foreach {list count} [lsort -stride 2 -index 0 -command by_mean_x [list $core 8 $tx 4 $rx 4]] {
        lappend good {*}[split_even $list $count]
    }
    t::load_text allocation_unmixed [t::reference allocation_unmixed $good -auto 0] good
    t::require [concat [pc::check_coverage] [pc::check_chains] [pc::check_allocation] [pc::check_stats]]
    set wrong {}
    foreach {list count} [list $core 9 $tx 4 $rx 3] {
        lappend wrong {*}[split_even $list $count]
    }
    t::load_text allocation_unmixed [t::reference allocation_unmixed $wrong -auto 0] wrong
    t::expect_caught allocation "a 9/4/3 split" [pc::check_allocation]
    t::expect_caught r10 "a 9/4/3 split" [r10_counts]
    t::expect_caught balance "a 9/4/3 split taken against the mean" [mean_balance 9000 16]
}

proc by_mean_x {one two} {
    global S N0
    foreach name {one two} {
        set total 0.0
        foreach flop [set $name] { set total [expr {$total + [lindex [pc::centre S N0 $flop] 0]}] }
        set mean($name) [expr {$total / [llength [set $name]]}]
    }
    expr {$mean(one) < $mean(two) ? -1 : ($mean(one) > $mean(two) ? 1 : 0)}
}

# Splits a list into COUNT runs, the longer ones first
proc split_even {items count} {
    set total [llength $items]
    set result {}
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set size [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
        lappend result [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $result
}

proc test::allocation_ties {} {
    t::plan allocation_ties
    t::require [pc::check_all]
}

proc test::checker_allocation_ties {} {
    global S
    pc::load_snapshot [t::snapshot allocation_ties]
    set flops [pc::flops S]
    set groups {}
    foreach {class count} {clk_a/rise 2 clk_b/rise 1 clk_c/rise 1} {
        lappend groups [class_flops $class $flops] $count
    }
    set good {}
    foreach {list count} [lsort -stride 2 -index 0 -command by_mean_x $groups] { lappend good {*}[split_even $list $count] }
    t::load_text allocation_ties [t::reference allocation_ties $good] good
    t::require [pc::check_all]
    set groups [lreplace $groups 1 1 1]
    set groups [lreplace $groups 3 3 2]
    set wrong {}
    foreach {list count} [lsort -stride 2 -index 0 -command by_mean_x $groups] { lappend wrong {*}[split_even $list $count] }
    t::load_text allocation_ties [t::reference allocation_ties $wrong] wrong
    t::expect_caught allocation "the tied chain given to the class that sorts later" [pc::check_allocation]
}

# Off-chain reasons

set ::reasonCodes {
    dt_flag dont_touch  dt_spec dont_touch  excl excluded  excl_dt excluded
    listed_sync synchronizer  async_rst no_scan_cell
    div_child[0] clock_uncontrolled  div_child[1] clock_uncontrolled
    gated_off[0] clock_uncontrolled  gated_off[1] clock_uncontrolled
    gate_closed[0] clock_uncontrolled  gate_closed[1] clock_uncontrolled
    se_tied shift_uncontrolled  se_func shift_uncontrolled
    ext_q clock_uncontrolled  dbg_q[0] excluded  dbg_q[1] excluded
}

proc test::reasons {} {
    t::plan reasons
    t::require [pc::check_all]
    t::require [reason_codes]
}

proc reason_codes {} {
    global P
    set failures {}
    foreach off $P(offs) { set code([lindex $off 0]) [lindex $off 1] }
    dict for {flop wanted} $::reasonCodes {
        if {![info exists code($flop)]} {
            lappend failures "reasons: $flop has no off line, should be $wanted"
        } elseif {$code($flop) ne $wanted} {
            lappend failures "reasons: $flop is $code($flop), should be $wanted"
        }
    }
    foreach flop {div muxed[0] muxed[1]} {
        if {[info exists code($flop)]} { lappend failures "reasons: $flop is off ($code($flop)), its clock comes from clk_core in shift" }
    }
    return $failures
}

proc test::checker_reasons {} {
    pc::load_snapshot [t::snapshot reasons]
    # the checker's own codes agree with the list above
    dict for {flop wanted} $::reasonCodes {
        set got [pc::expected_code $flop {}]
        if {$got ne $wanted} { t::fail "checker gives $flop $got, the list $wanted" }
    }
    set flops [class_order [chainable reasons]]
    t::load_text reasons [t::reference reasons [split_even $flops 2] -offs [offs_of reasons]] good
    t::require [pc::check_all]
    set offs [lsearch -all -inline -not -index 0 [offs_of reasons] se_tied]
    t::load_text reasons [t::reference reasons [split_even [concat $flops se_tied] 2] -offs $offs] wrong
    t::expect_caught coverage "a flop whose SE is tied low on a chain" [pc::check_coverage]
    t::expect_caught reasons "a flop whose SE is tied low on a chain" [reason_codes]
    set offs [lmap off [offs_of reasons] { expr {[lindex $off 0] eq "excl_dt" ? {excl_dt dont_touch test} : $off} }]
    t::load_text reasons [t::reference reasons [split_even $flops 2] -offs $offs] order
    t::expect_caught coverage "dont_touch given where excluded comes first" [pc::check_coverage]
    t::expect_caught reasons "dont_touch given where excluded comes first" [reason_codes]
}

# Clock gates

proc test::clock_gates {} {
    t::plan clock_gates
    t::require [pc::check_all]
    t::require [gate_pins]
}

proc gate_pins {} {
    global N P
    set failures {}
    foreach gate {u_icg_a u_icg_b u_icg_fn} {
        if {![info exists N(pin,$gate,SE)] || $N(pin,$gate,SE) ne "scan_en"} {
            lappend failures "icg: $gate SE is on [expr {[info exists N(pin,$gate,SE)] ? $N(pin,$gate,SE) : {nothing}}], should be on scan_en"
        }
    }
    foreach gate {u_icg_tm u_icg_se} {
        foreach edit $P(edits) {
            if {[lindex $edit 1] eq $gate} { lappend failures "icg: $gate is held open in shift, yet the plan edits it: $edit" }
        }
    }
    return $failures
}

proc test::checker_clock_gates {} {
    pc::load_snapshot [t::snapshot clock_gates]
    set flops [class_order [chainable clock_gates]]
    t::load_text clock_gates [t::reference clock_gates [split_even $flops 2] -gates {u_icg_a u_icg_b u_icg_fn}] good
    t::require [pc::check_all]
    t::load_text clock_gates [t::reference clock_gates [split_even $flops 2] -gates {u_icg_a u_icg_fn}] nested
    t::expect_caught gates "a nested gate left closed" [pc::check_gates]
    t::expect_caught icg "a nested gate left closed" [gate_pins]
    t::load_text clock_gates [t::reference clock_gates [split_even $flops 2] -gates {u_icg_a u_icg_b u_icg_fn u_icg_tm}] held
    t::expect_caught gates "a gate held open by test mode that the plan edits" [pc::check_gates]
    t::expect_caught icg "a gate held open by test mode that the plan edits" [gate_pins]
}

# Clock gates on a placed scan-enable tree: each test pin on the tree net
# whose driver is nearest to its gate, among the nets that drive SE pins of
# chained flops

proc test::enable_tree {} {
    t::plan enable_tree
    t::require [pc::check_all]
    t::require [tree_pins]
}

proc tree_pins {} {
    global N
    set failures {}
    foreach {gate net} {u_icg_west se_west u_icg_east se_east u_icg_mid se_east} {
        set got [expr {[info exists N(pin,$gate,SE)] ? $N(pin,$gate,SE) : "nothing"}]
        if {$got ne $net} { lappend failures "tree: $gate SE is on $got, should be on $net" }
    }
    return $failures
}

proc test::checker_enable_tree {} {
    pc::load_snapshot [t::snapshot enable_tree]
    set flops [class_order [chainable enable_tree]]
    set text [t::reference enable_tree [split_even $flops 2] -gates {u_icg_west u_icg_east u_icg_mid} \
        -offs {{dbg_q excluded "read by the debug port only"}}]
    t::load_text enable_tree $text good
    t::require [pc::check_all]
    t::require [tree_pins]
    foreach {net what} {
        scan_en "the port's own net, which drives the input buffer"
        se_in "the input buffer's net, which drives no SE pin"
        se_dbg "the net of a buffer beside the gate that serves only an excluded flop"
        se_west "a tree net farther from the gate than another"
    } {
        t::load_text enable_tree [rp::edit $text "connect u_icg_mid SE se_east" "connect u_icg_mid SE $net"] $net
        t::expect_caught gates $what [pc::check_gates] "*u_icg_mid*nearest*"
        t::expect_caught tree $what [tree_pins]
    }
}

# Port buffers of pass 1: checks seen to fail on plans without them, with one
# out of place, of the wrong master, and where the rule puts none
proc test::checker_pass1_ports {} {
    global S
    pc::load_snapshot [t::snapshot hop_limit]
    set near [lsort -dictionary [lsearch -all -inline -not -exact [pc::flops S] far]]
    set text [t::reference hop_limit [list [concat $near far]]]
    t::load_text hop_limit $text good
    t::require [pc::check_all]
    t::load_text hop_limit [t::reference hop_limit [list [concat $near far]] -ports 0] none
    t::expect_caught ports "a scan-in port that meets its first flop directly" [pc::check_port_buffers] "*scan_in*without a port buffer*"
    set line [lsearch -inline -glob [split $text \n] "cell scan_port_in_0 *"]
    t::load_text hop_limit [rp::edit $text $line [lreplace $line 3 4 30078 30240]] place
    t::expect_caught ports "a port buffer away from its port" [pc::check_port_buffers] "*the rule puts it*"
    t::load_text hop_limit [rp::edit $text $line [lreplace $line 2 2 HB1xp67_ASAP7_75t_R]] master
    t::expect_caught ports "a port buffer that is not the first delay cell" [pc::check_port_buffers] "*not the first delay cell*"
    # far is last, so its hop into the port has buffers and the port gets no port buffer
    set lines [split [string trimright $text \n] \n]
    if {[lsearch -glob $lines "cell scan_port_out_0 *"] >= 0 || [lsearch -glob $lines "cell scan_buffer_0_* port"] >= 0} {
        t::fail "ports: the reference puts a port buffer behind the hop-limit buffers"
    }
    set last [lindex [lsearch -all -inline -glob $lines "connect scan_buffer_0_* Y *"] end 3]
    set cell "cell scan_port_out_0 BUFx2_ASAP7_75t_R [join [pc::port_place scan_out\[0\] BUFx2_ASAP7_75t_R] { }] port"
    set lines [linsert $lines [lsearch -glob $lines "net *"] $cell]
    set lines [linsert $lines [lsearch -glob $lines "connect *"] "net scan_net_port_out_0"]
    set at [lsearch -glob $lines "connect @ scan_out*"]
    set lines [lreplace $lines $at $at "connect scan_port_out_0 A $last" "connect scan_port_out_0 Y scan_net_port_out_0" \
        "connect @ scan_out\[0\] scan_net_port_out_0"]
    set lines [lmap line $lines { expr {[string match "stat port_buffers *" $line] ? "stat port_buffers 2" : $line} }]
    t::load_text hop_limit [join $lines \n]\n extra
    t::require [concat [pc::check_format] [pc::check_chains] [pc::check_stats]]
    t::expect_caught ports "a port buffer behind the hop-limit buffers" [pc::check_port_buffers] "*where the rule puts none*"
}

# Pass 2 hold (R11)

proc test::hold_edges {} {
    t::plan hold_edges
    t::require [pc::check_all]
    t::require [half_period_hops {scan_lockup_0_1 r0}]
}

# No delay cells, and the hops out of the named drivers keep about half a period
proc half_period_hops {drivers} {
    global P
    set failures {}
    foreach cell $P(cells) {
        if {[dict get $P(cell,$cell) role] eq "hold"} { lappend failures "margin: delay cell $cell where every hop has margin" }
    }
    foreach hop $P(hops) {
        lassign $hop id driver driverPin load loadPin length slack
        if {$driver in $drivers && ($slack eq "-" || $slack < 4000)} {
            lappend failures "margin: hop $driver to $load predicts $slack ps, should keep about half the period"
        }
    }
    return $failures
}

proc test::checker_hold_edges {} {
    # the latch already exists in a post-tree snapshot, so the plan keeps it
    set text [hold_edges_text]
    t::load_text hold_edges $text good
    t::require [pc::check_all]
    # the edge-blind prediction of design review R11
    set line [lsearch -inline -glob [split $text \n] "hop 0 scan_lockup_0_1 Q t0 SI *"]
    t::load_text hold_edges [rp::edit $text $line [lreplace $line 7 7 -271.0]] blind
    t::expect_caught hold "an edge-blind prediction on the latch hop" [pc::check_hold_prediction]
    t::expect_caught margin "an edge-blind prediction on the latch hop" [half_period_hops {scan_lockup_0_1 r0}]
    # a delay cell bought for a hop that has margin
    set lines [split [string trimright $text \n] \n]
    set at [lsearch -glob $lines "hop *"]
    set lines [linsert $lines $at "cell scan_hold_0_1 HB1xp67_ASAP7_75t_R 44000 30240 hold" "net scan_net_hold_0_1" \
        "connect scan_hold_0_1 A scan_net_0_1" "connect scan_hold_0_1 Y scan_net_hold_0_1" "connect t0 SI scan_net_hold_0_1"]
    t::load_text hold_edges [join $lines \n]\n cell
    t::expect_caught holdcells "a delay cell on a hop with margin" [pc::check_hold_cells]
    t::expect_caught margin "a delay cell on a hop with margin" [half_period_hops {scan_lockup_0_1 r0}]
}

# The post-tree plan that keeps the chains as built
proc hold_edges_text {{name hold_edges} {edits {}}} {
    pc::load_snapshot [t::snapshot $name]
    set lines [list "alnasl-plan 1" "design $name" "pass 2"]
    lappend lines {*}{
        "chain 0 scan_in[0] scan_out[0]"
        "elem 0 c0 SI QN 1 clk_core/rise" "elem 0 scan_lockup_0_1 D Q 0 clk_core/rise"
        "elem 0 t0 SI QN 1 clk_tx/rise" "elem 0 t1 SI QN 1 clk_tx/rise"
        "chain 1 scan_in[1] scan_out[1]"
        "elem 1 r0 SI QN 1 clk_rx/fall" "elem 1 c1 SI QN 1 clk_core/rise"
    } {*}$edits
    global S N0
    set wire 0.0
    set longest 0.0
    set worst ""
    foreach {id hops} {
        0 {{@ scan_in[0] c0 SI} {c0 QN scan_lockup_0_1 D} {scan_lockup_0_1 Q t0 SI} {t0 QN t1 SI} {t1 QN @ scan_out[0]}}
        1 {{@ scan_in[1] r0 SI} {r0 QN c1 SI} {c1 QN @ scan_out[1]}}
    } {
        foreach hop $hops {
            lassign $hop driver driverPin load loadPin
            set from [expr {$driver eq "@" ? [pc::port_xy S $driverPin] : [pc::centre S N0 $driver]}]
            set to [expr {$load eq "@" ? [pc::port_xy S $loadPin] : [pc::centre S N0 $load]}]
            set length [pc::distance_um S $from $to]
            set wire [expr {$wire + $length}]
            set longest [expr {max($longest, $length)}]
            set slack -
            if {$driver ne "@" && $load ne "@"} {
                set cap [dict get $S(lpin,$N0(master,$load),$loadPin) cap]
                set slack [format %.1f [pc::predicted_slack $driver $load $loadPin [pc::wire_delay $length $cap] N0 D0 C0]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend lines [format "hop %s %s %s %s %s %.2f %s" $id $driver $driverPin $load $loadPin $length $slack]
        }
    }
    lappend lines "stat scan_flops 5" "stat chains 2" "stat longest_chain 3" "stat shortest_chain 2" \
        "stat lockup_latches 1" "stat buffers 0" "stat hold_cells 0" [format "stat wire_um %.2f" $wire] \
        [format "stat longest_hop_um %.2f" $longest] "stat worst_hold_slack_ps $worst"
    return [join $lines \n]\n
}

proc test::hold_fix {} {
    t::plan hold_fix
    t::require [pc::check_all]
    t::require [hold_met]
}

# Delay cells present and every flop-to-flop hop at the target
proc hold_met {} {
    global P S
    set failures {}
    if {![llength [lsearch -all -index 1 -exact [lmap c $P(cells) { list $c [dict get $P(cell,$c) role] }] hold]]} {
        lappend failures "met: no delay cell on a hop that no order can fix"
    }
    foreach hop $P(hops) {
        lassign $hop id driver driverPin load loadPin length slack
        if {$driver ne "@" && $load ne "@" && ($slack eq "-" || $slack < [pc::option S hold_target_ps])} {
            lappend failures "met: hop $driver to $load still predicts $slack ps"
        }
    }
    return $failures
}

proc test::checker_hold_fix {} {
    # h1 before h0 is 19 ps short of hold, 39 ps short of the target: one HB4xp67 (40 ps)
    pc::load_snapshot [t::snapshot hold_fix]
    t::load_text hold_fix [t::reference hold_fix {{h1 {hold HB4xp67} h0}}] good
    t::require [pc::check_all]
    t::load_text hold_fix [t::reference hold_fix {{h1 h0}}] none
    t::expect_caught holdcells "a hop short of hold without a delay cell" [pc::check_hold_cells]
    t::expect_caught met "a hop short of hold without a delay cell" [hold_met]
    t::load_text hold_fix [t::reference hold_fix {{h1 {hold HB1xp67} h0}}] small
    t::expect_caught holdcells "a delay cell too short for the deficit" [pc::check_hold_cells]
    set text [t::reference hold_fix {{h1 {hold HB4xp67} h0}}]
    set line [lsearch -inline -glob [split $text \n] "cell scan_hold_0_1 *"]
    t::load_text hold_fix [rp::edit $text $line [lreplace $line 3 4 60000 60210]] far
    t::expect_caught holdcells "a delay cell far from the capturing flop" [pc::check_hold_cells]
}

proc test::hold_turn {} {
    t::plan hold_turn
    t::require [pc::check_all]
    t::require [turned]
}

proc turned {} {
    global P
    set failures {}
    foreach cell $P(cells) {
        if {[dict get $P(cell,$cell) role] eq "hold"} { lappend failures "turn: delay cell $cell where turning the hop between the clusters is enough" }
    }
    foreach hop $P(hops) {
        lassign $hop id driver driverPin load loadPin length slack
        if {[string match a* $driver] && [string match b* $load]} {
            lappend failures "turn: the hop between the clusters runs from $driver (100 ps) to $load (250 ps), early to late"
        }
    }
    return $failures
}

proc test::checker_hold_turn {} {
    pc::load_snapshot [t::snapshot hold_turn]
    t::load_text hold_turn [t::reference hold_turn {{b0 b1 a0 a1}}] good
    t::require [pc::check_all]
    t::load_text hold_turn [t::reference hold_turn {{a0 a1 b0 b1}}] early
    t::expect_caught holdcells "a hop 135 ps short left as stitched" [pc::check_hold_cells]
    t::expect_caught turn "a hop 135 ps short left as stitched" [turned]
}

proc test::hold_protected {} {
    t::plan hold_protected
    t::require [pc::check_all]
}

proc test::checker_hold_protected {} {
    pc::load_snapshot [t::snapshot hold_protected]
    t::load_text hold_protected [t::reference hold_protected {{b0 b1 a0 a1}}] turned
    t::expect_caught protected "a protected driver's hop made longer" [pc::check_protected]
    # 134.9 ps short: three HB4xp67 and one HB1xp67, but put at the load
    t::load_text hold_protected [t::reference hold_protected {{a0 a1 {hold HB4xp67} {hold HB4xp67} {hold HB4xp67} {hold HB1xp67} b0 b1}}] kept
    t::expect_caught holdcells "delay cells placed at the load of a protected driver" [pc::check_hold_cells] "*not next to*"
}

proc test::hold_remove {} {
    t::plan hold_remove
    t::require [pc::check_all]
    t::require [removed]
}

proc removed {} {
    global P
    if {"remove scan_hold_0_1" ni [lmap edit $P(edits) { join $edit " " }]} {
        return [list "removed: the delay cell scan_hold_0_1 on a hop with half a period of margin is kept"]
    }
    return {}
}

proc test::checker_hold_remove {} {
    t::load_text hold_remove [hold_edges_text hold_remove {"remove scan_hold_0_1" "connect t0 SI scan_net_0_1"}] good
    t::require [pc::check_all]
    t::load_text hold_remove [hold_edges_text hold_remove] kept
    t::expect_caught holdcells "an old delay cell left on a hop with margin" [pc::check_hold_cells]
    t::expect_caught removed "an old delay cell left on a hop with margin" [removed]
}

proc test::hold_inverted {} {
    t::plan hold_inverted
    t::require [pc::check_all]
    t::require [half_period_hops {scan_lockup_0_1 scan_lockup_1_1}]
}

proc test::checker_hold_inverted {} {
    pc::load_snapshot [t::snapshot hold_inverted]
    global PC
    # the R5 fault in pass 2 terms: a DHLx1 on the transmit flop's inverted net
    # opens at T/2, so the hop into the receive flop has about -88 ps
    set text [t::reference hold_inverted {{tx_n0 rx_n0} {f0 g0}} -auto 0]
    t::load_text hold_inverted $text bare
    t::expect_caught lockups "no latch at a fall-to-fall boundary" [pc::check_lockups]
    t::expect_caught margin "no latch at a fall-to-fall boundary" [half_period_hops {scan_lockup_0_1 scan_lockup_1_1 tx_n0 f0}]
    global S N0 D0 C0
    set N0(master,scan_lockup_0_1) DHLx1_ASAP7_75t_R
    set slack [pc::predicted_slack scan_lockup_0_1 rx_n0 SI 0.0 N0 D0 C0]
    set N0(master,scan_lockup_0_1) DLLx1_ASAP7_75t_R
    # T/2 + 224 + 35 - (T/2 + 380 + 6), the latch opening at T/2 like its launcher
    if {abs($slack - -127.0) > 0.5} {
        t::fail [format "the formula gives %.1f ps for a DHLx1 on the inverted net, expected -127 ps" $slack]
    } else {
        puts [format "formula on the DHLx1 case of design review R5: %.1f ps" $slack]
    }
    set slack [pc::predicted_slack scan_lockup_0_1 rx_n0 SI 0.0 N0 D0 C0]
    if {$slack < 4000} { t::fail [format "the formula gives %.1f ps for the DLLx1, expected about 4.8 ns" $slack] }
}

proc test::pass2_new_flop {} {
    t::plan pass2_new_flop
    t::require [pc::check_all]
}

proc test::checker_pass2_new_flop {} {
    t::load_text pass2_new_flop [hold_edges_text pass2_new_flop] left
    t::expect_caught coverage "the new flop left off the chains" [pc::check_coverage]
    set text [hold_edges_text pass2_new_flop]
    set text [string map [list "elem 1 c1 SI QN 1" "elem 1 c2 SI QN 1 clk_core/rise\nelem 1 c1 SI QN 1"] $text]
    set at [string first "\nhop " $text]
    set text [string replace $text $at $at "\nconnect c2 SI r0_qn\nconnect c1 SI c2_qn\n"]
    t::load_text pass2_new_flop $text after_protected
    t::expect_caught protected "the new flop put after the protected r0" [pc::check_protected]
}

proc test::mix_merge {} {
    t::plan mix_merge
    t::require [pc::check_all]
    t::require [merged_groups]
}

# Groups {core/rise tx/rise rx/rise} of 60 flops and {core/fall} of 12: 3 and 1 chains
proc merged_groups {} {
    global P PC
    set failures {}
    set mixed 0
    foreach id $P(chains) {
        set classes {}
        foreach elem $P(elems,$id) {
            if {[dict get $elem bits] == 0} continue
            set class $PC(class,[dict get $elem inst])
            if {$class ni $classes} { lappend classes $class }
        }
        if {"clk_core/fall" in $classes && [llength $classes] > 1} { lappend failures "merge: chain $id mixes clk_core/fall, which no line names, with $classes" }
        if {"clk_core/fall" ni $classes} { incr mixed }
    }
    if {$mixed != 3} { lappend failures "merge: $mixed chains for the merged group, the rule gives 3" }
    return $failures
}

proc test::checker_mix_merge {} {
    global S
    pc::load_snapshot [t::snapshot mix_merge]
    set flops [pc::flops S]
    set merged [class_order [concat [class_flops clk_core/rise $flops] [class_flops clk_tx/rise $flops] [class_flops clk_rx/rise $flops]]]
    set alone [class_flops clk_core/fall $flops]
    set chains [concat [split_even $merged 3] [list $alone]]
    if {[by_mean_x $merged $alone] > 0} { set chains [concat [list $alone] [split_even $merged 3]] }
    t::load_text mix_merge [t::reference mix_merge $chains] good
    t::require [pc::check_all]
    # the two lines taken as separate groups: core and tx apart from rx
    set keep [class_order [concat [class_flops clk_core/rise $flops] [class_flops clk_tx/rise $flops]]]
    set rx [class_flops clk_rx/rise $flops]
    t::load_text mix_merge [t::reference mix_merge [concat [split_even $keep 2] [list $rx] [list $alone]]] split
    t::expect_caught allocation "mixing lines that share a class taken apart" [pc::check_allocation]
    t::load_text mix_merge [t::reference mix_merge [list [concat $merged $alone] {} {} {}]] lumped
    t::expect_caught merge "an unnamed class put on a chain of the merged group" [merged_groups]
}

# Hop limit

proc test::hop_limit {} {
    t::plan hop_limit
    t::require [pc::check_all]
    t::require [far_buffered]
}

proc far_buffered {} {
    global P
    if {![llength [lsearch -all -index 1 -exact [lmap c $P(cells) { list $c [dict get $P(cell,$c) role] }] buffer]]} {
        return [list "far: the hops to and from the far flop (over 100 um) have no buffer"]
    }
    return {}
}

proc test::checker_hop_limit {} {
    global S
    pc::load_snapshot [t::snapshot hop_limit]
    # the limit of the document's example: 4 fF, 73 ps, 0.55 fF pin
    set limit [pc::hop_limit 4.0 73.0 46.08 320 0.55]
    if {abs($limit - 81.0) > 1.5} { t::fail [format "the slew model gives %.1f um for the document's example of about 81 um" $limit] }
    set near [lsort -dictionary [lsearch -all -inline -not -exact [pc::flops S] far]]
    t::load_text hop_limit [t::reference hop_limit [list [concat $near far]]] good
    t::require [pc::check_all]
    t::load_text hop_limit [t::reference hop_limit [list [concat $near far]] -auto 0] bare
    t::expect_caught limits "a 100 um hop without a buffer" [pc::check_hop_limits]
    t::expect_caught far "a 100 um hop without a buffer" [far_buffered]
    # a buffer of the wrong master, and one away from its driver
    set text [t::reference hop_limit [list [concat $near far]]]
    set line [lsearch -inline -glob [split $text \n] "cell scan_buffer_0_1 *"]
    t::load_text hop_limit [rp::edit $text $line [lreplace $line 2 2 HB1xp67_ASAP7_75t_R]] master
    t::expect_caught buffers "a buffer that is not the first delay cell" [pc::check_buffers]
    t::load_text hop_limit [rp::edit $text $line [lreplace $line 3 4 124000 5400]] place
    t::expect_caught buffers "a buffer away from its driver" [pc::check_buffers]
    t::expect_caught limits "the segment from the driver to that buffer" [pc::check_hop_limits]
    # a protected driver made to take a long hop inside its piece
    global PC N0
    set worst [lindex [lmap flop $near { expr {[info exists PC(protected,$flop)] ? $flop : [continue]} }] 0]
    set others [lsearch -all -inline -not -exact $near $worst]
    set far [lindex [lsort -real -index 1 [lmap flop $others { list $flop [pc::distance_um S [pc::centre S N0 $worst] [pc::centre S N0 $flop]] }]] end]
    set order [concat $worst [lindex $far 0] [lsearch -all -inline -not -exact $others [lindex $far 0]] far]
    t::load_text hop_limit [t::reference hop_limit [list $order] -auto 0] protected
    t::expect_caught protected "a protected driver on a long hop without a buffer" [pc::check_protected]
}

# Wire against a placement-sorted order

# The baseline: strips across the port edge in port order, each walked
# north on its west half and back south on its east half
proc baseline_chains {flops chains} {
    global S N0
    set keyed [lmap flop $flops { list {*}[pc::centre S N0 $flop] $flop }]
    set keyed [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]
    set result {}
    foreach strip [split_even $keyed $chains] {
        set half [expr {([llength $strip] + 1) / 2}]
        set west [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -real -decreasing -index 1 [lrange $strip $half end]]
        lappend result [lmap item [concat $west $east] { lindex $item 2 }]
    }
    return $result
}

# Centre-to-centre wire of chains, ports included
proc chains_wire {chains} {
    global S N0
    set total 0.0
    set id 0
    foreach chain $chains {
        set point [pc::port_xy S [lindex $S(spec,scan_in) $id]]
        foreach inst $chain {
            set next [expr {[info exists N0(loc,$inst)] ? [pc::centre S N0 $inst] : [pc::centre S N $inst]}]
            set total [expr {$total + [pc::distance_um S $point $next]}]
            set point $next
        }
        set total [expr {$total + [pc::distance_um S $point [pc::port_xy S [lindex $S(spec,scan_out) $id]]]}]
        incr id
    }
    return $total
}

proc plan_chains {} {
    global P
    lmap id $P(chains) { lmap elem $P(elems,$id) { dict get $elem inst } }
}

proc wire_check {} {
    global S
    set base [chains_wire [baseline_chains [pc::flops S] $S(spec,chains)]]
    set got [chains_wire [plan_chains]]
    puts [format "wire: plan %.1f um, placement-sorted baseline %.1f um" $got $base]
    if {$got > $base} {
        return [list [format "wire: the chains take %.1f um, the placement-sorted order %.1f um" $got $base]]
    }
    return {}
}

proc test::wire {} {
    t::plan wire
    t::require [pc::check_all]
    t::require [wire_check]
}

proc test::checker_wire {} {
    global S
    pc::load_snapshot [t::snapshot wire]
    t::load_text wire [t::reference wire [baseline_chains [pc::flops S] 4]] good
    t::require [pc::check_all]
    t::require [wire_check]
    # flops in name order, which is random over the core
    t::load_text wire [t::reference wire [split_even [pc::flops S] 4]] random
    t::expect_caught wire "chains in random order" [wire_check]
}

# Sweep direction (R9): the pieces at a class boundary lie side by side

proc bridge_check {limit} {
    global P PC N S
    set failures {}
    foreach id $P(chains) {
        set last ""
        foreach elem $P(elems,$id) {
            if {[dict get $elem bits] == 0} continue
            set inst [dict get $elem inst]
            if {$last ne "" && $PC(class,$last) ne $PC(class,$inst)} {
                set length [pc::distance_um S [pc::centre S N $last] [pc::centre S N $inst]]
                if {$length > $limit} {
                    lappend failures [format "bridge: chain %s joins %s to %s over %.1f um, more than %s um" $id $last $inst $length $limit]
                }
            }
            set last $inst
        }
    }
    return $failures
}

proc test::sweep {} {
    t::plan sweep
    t::require [pc::check_all]
    t::require [bridge_check 40]
}

proc test::checker_sweep {} {
    global S N0
    pc::load_snapshot [t::snapshot sweep]
    set flops [pc::flops S]
    set byX {}
    foreach class {clk_core/fall clk_tx/rise} {
        set keyed [lmap flop [class_flops $class $flops] { list [lindex [pc::centre S N0 $flop] 0] $flop }]
        dict set byX $class [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    }
    set a [dict get $byX clk_core/fall]
    set b [dict get $byX clk_tx/rise]
    set good [list [by_y [lrange $a 0 99] 0] [concat [by_y [lrange $a 100 149] 0] [by_y [lrange $b 200 249] 1]] \
        [by_y [lrange $b 100 199] 0] [by_y [lrange $b 0 99] 1]]
    t::load_text sweep [t::reference sweep $good] good
    t::require [pc::check_all]
    t::require [bridge_check 40]
    # the rise class swept in port order, as the plan first had it
    set wrong [list [by_y [lrange $a 0 99] 0] [concat [by_y [lrange $a 100 149] 0] [by_y [lrange $b 0 49] 1]] \
        [by_y [lrange $b 50 149] 0] [by_y [lrange $b 150 249] 1]]
    t::load_text sweep [t::reference sweep $wrong] wrong
    t::expect_caught bridge "a bridge across the die" [bridge_check 40]
}

proc by_y {flops descending} {
    global S N0
    set keyed [lmap flop $flops { list [lindex [pc::centre S N0 $flop] 1] $flop }]
    set keyed [lsort -real -index 0 {*}[expr {$descending ? "-decreasing" : ""}] $keyed]
    return [lmap pair $keyed { lindex $pair 1 }]
}

# Ports on the west edge

proc test::west_ports {} {
    t::plan west_ports
    t::require [pc::check_all]
}

proc test::checker_west_ports {} {
    global S
    pc::load_snapshot [t::snapshot west_ports]
    if {[pc::port_axis] ne "y"} { t::fail "the checker does not take the west edge for the port edge" }
    set order [class_order [pc::flops S]]
    t::load_text west_ports [t::reference west_ports [split_even $order 6]] good
    t::require [pc::check_all]
    # the low transmit class after the high core class, as a south-edge
    # reading by mean x could put them
    set flops [pc::flops S]
    set wrong [concat [class_flops clk_rx/fall $flops] [class_flops clk_core/rise $flops] [class_flops clk_tx/rise $flops]]
    t::load_text west_ports [t::reference west_ports [split_even $wrong 6]] wrong
    t::expect_caught allocation "rise classes out of order along the west edge" [pc::check_allocation]
}

# Annotated and reordered snapshots mean the same design

proc test::annotated {} {
    set plain [t::snapshot lockup_rules]
    set handle [open $plain]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set annotated [lmap line $lines {
        switch -glob -- $line {
            "inst *" { string cat $line "    # placed by the flow" }
            "net *" { string map {" " "  "} $line }
            default { set line }
        }
    }]
    set path [rp::write [file join $t::work annotated.snap] [join $annotated \n]\n]
    set first [t::run_planner $plain]
    set second [t::run_planner $path]
    if {[dict get $second status] != 0} {
        t::fail "the planner rejects runs of spaces and trailing comments: [dict get $second stderr]"
        return
    }
    t::require [compare_files [dict get $first plan] [dict get $second plan]]
}

proc test::line_order {} {
    foreach name {lockup_multi clock_gates} {
        set plain [t::snapshot $name]
        set handle [open $plain]
        set lines [split [string trimright [read $handle] \n] \n]
        close $handle
        set path [rp::write [file join $t::work $name.reversed.snap] [join [lreverse $lines] \n]\n]
        set first [t::run_planner $plain]
        set second [t::run_planner $path]
        if {[dict get $second status] != 0} {
            t::fail "the planner rejects $name with its lines reversed: [dict get $second stderr]"
            continue
        }
        t::require [compare_files [dict get $first plan] [dict get $second plan]]
    }
}

# Determinism

proc test::determinism {} {
    foreach name {lockup_multi wire} {
        set first [t::run_planner [t::snapshot $name]]
        set second [t::run_planner [t::snapshot $name]]
        if {[dict get $first status] != 0 || [dict get $second status] != 0} {
            t::fail "the planner failed on $name"
            continue
        }
        t::require [compare_files [dict get $first plan] [dict get $second plan]]
    }
}

proc compare_files {a b} {
    set handle [open $a rb]
    set one [read $handle]
    close $handle
    set handle [open $b rb]
    set two [read $handle]
    close $handle
    if {$one ne $two} { return [list "determinism: [file tail $a] and [file tail $b] differ"] }
    return {}
}

proc test::checker_determinism {} {
    set a [rp::write [file join $t::work a.txt] "alnasl-plan 1\nstat chains 2\n"]
    set b [rp::write [file join $t::work b.txt] "alnasl-plan 1\nstat chains 3\n"]
    t::expect_caught determinism "two different plans" [compare_files $a $b]
}

# Errors: exit status 2, one message line naming the error, no plan

set ::errorCases {
    error_chain_count {chain count above scan flops}
    error_class_without_chain {class without a chain}
    error_unknown_port {unknown port}
    error_port_count {port count}
    error_unplaced {unplaced design}
    error_keyword {bad snapshot or plan}
    error_missing_field {bad snapshot or plan}
    error_spec_keyword {bad snapshot or plan}
    error_no_arrival {no clock arrival}
    error_unconstrained_hop {unconstrained hop}
    error_pass1_chain {bad snapshot or plan}
    error_extra_field {bad snapshot or plan}
    error_bad_number {bad snapshot or plan}
    error_unknown_master {bad snapshot or plan}
    error_mix_port {unknown port}
}

proc error_check {result name} {
    set failures {}
    set message [dict get $::errorCases $name]
    if {[dict get $result status] ne "2"} { lappend failures "error: $name exits with [dict get $result status], not 2" }
    if {[dict get $result written]} { lappend failures "error: $name left a plan file" }
    if {[dict get $result temporary]} { lappend failures "error: $name left a temporary plan file" }
    set lines [split [dict get $result stderr] \n]
    if {[llength $lines] != 1 || ![string match "alnasl-plan: $message: *" [lindex $lines 0]]} {
        lappend failures "error: $name should give one line \"alnasl-plan: $message: ...\", gave \"[dict get $result stderr]\""
    }
    return $failures
}

foreach name [dict keys $::errorCases] {
    proc test::$name {} [string map [list NAME $name] {
        t::require [error_check [t::run_planner [t::snapshot NAME]] NAME]
    }]
}

# Stand-in planners show that the error check catches a wrong status, a
# plan left behind and a message without the error's name
proc test::checker_errors {} {
    set script [file join $t::work fake.tcl]
    rp::write $script {
        lassign $argv mode snapshot plan
        switch -- $mode {
            succeed { set h [open $plan w]; puts $h "alnasl-plan 1"; close $h; exit 0 }
            one { puts stderr "alnasl-plan: unknown port: scan_in lists scan_in\[7\]"; exit 1 }
            leave { set h [open $plan w]; puts $h "alnasl-plan 1"; close $h
                    puts stderr "alnasl-plan: unknown port: scan_in lists scan_in\[7\]"; exit 2 }
            vague { puts stderr "something went wrong"; exit 2 }
            right { puts stderr "alnasl-plan: unknown port: scan_in lists scan_in\[7\], which is not an input port"; exit 2 }
        }
    }
    set snapPath [t::snapshot error_unknown_port]
    foreach mode {succeed one leave vague} {
        set result [t::run_planner $snapPath [list [info nameofexecutable] $script $mode]]
        t::expect_caught error "a stand-in planner that does \"$mode\"" [error_check $result error_unknown_port]
    }
    set result [t::run_planner $snapPath [list [info nameofexecutable] $script right]]
    t::require [error_check $result error_unknown_port]
}

# The committed snapshots are what the generator writes now
proc test::checker_cases_current {} {
    set folder [file join $t::work cases]
    file mkdir $folder
    foreach name [gs::cases] { gs::write_case $name $folder }
    set made [lsort [glob -tails -directory $folder *.snap]]
    set kept [lsort [glob -tails -directory $t::cases *.snap]]
    if {$made ne $kept} { t::fail "cases: the generator writes {$made}, the folder holds {$kept}" }
    foreach name $made {
        if {$name ni $kept} continue
        t::require [lmap failure [compare_files [file join $folder $name] [file join $t::cases $name]] {
            string map {determinism: cases:} $failure
        }]
    }
}

# Macros: hop lengths go around blocks and pay for channels

proc test::macros {} {
    t::plan macros
    t::require [pc::check_all]
    global P
    set blocked 0
    foreach hop $P(hops) {
        lassign $hop id driver driverPin load loadPin length
        if {$driver eq "@" || $load eq "@"} continue
        pc::route_grid
        if {[pc::box_blocked inner [pc::element_point $driver $driverPin] [pc::element_point $load $loadPin]]} { incr blocked }
    }
    puts "hops whose box holds a macro or channel: $blocked"
}

proc test::checker_macros {} {
    global S G
    pc::load_snapshot [t::snapshot macros]
    pc::route_grid
    # across both SRAMs at y = 60 um: up past their halos at 83 um and back,
    # 23 + 31.8 + 23 um
    set path [pc::grid_path {55000 60000} {86800 60000}]
    puts [format "grid: pitch %.3f um, path across the SRAMs %.1f um" [expr {$G(pitch) / 1000.0}] $path]
    if {abs($path - 77.8) > 3.5} { t::fail [format "the grid gives %.1f um across the SRAMs, expected 77.8 um" $path] }
    # up the channel between them: 60 um plus the 30 um penalty, or 24.7 um
    # of detour around either SRAM's halo, which is cheaper
    set path [pc::grid_path {71400 30000} {71400 90000}]
    puts [format "grid: up the channel %.1f um" $path]
    if {abs($path - 84.7) > 3.5} { t::fail [format "the grid gives %.1f um up the channel, expected 84.7 um" $path] }
    if {![info exists G(inner,channel,[join [pc::grid_cell {71400 60000}] ,])]} { t::fail "the gap between u_ram0 and u_ram1 is not a channel" }
    set flops [pc::flops S]
    set text [t::reference macros [list $flops] -auto 0]
    t::load_text macros $text straight
    t::expect_caught hops "hop lengths that cross the SRAMs in a straight line" [pc::check_hop_lines] "*around the macros*"
}

# Tie cells left without loads

proc test::checker_tie_removal {} {
    set plan [t::plan clock_gates]
    t::require [pc::check_format]
    set handle [open $plan]
    set text [read $handle]
    close $handle
    if {![regexp -line {^remove (\S+)$} $text -> tie]} {
        fail "the planner's plan for clock_gates removes no tie cell"
        return
    }
    set lines [split $text \n]
    set kept [lmap line $lines {
        if {[string match "remove $tie" $line]} { continue }
        set line
    }]
    set flop [lindex [chainable clock_gates] 0]
    t::load_text clock_gates [join [linsert $kept [lsearch -glob $kept "cell *"] "remove $flop"] \n] flop_removed
    t::expect_caught format "a removed flop" [pc::check_format] "*no tie cell*"
    set moved [lsearch -all -inline -regexp $lines "^connect \\S+ (SI|SE) scan_"]
    set shortened [lmap line $lines { expr {$line in $moved ? [continue] : $line} }]
    t::load_text clock_gates [join $shortened \n] tie_loaded
    t::expect_caught format "a tie cell removed while it still has loads" [pc::check_format] "*still on*"
}
