# Previous chains of a small drop case, made from a fresh pass 1 of the same placed case:
#   tclsh previous.tcl CASE FRESH_DIR OUT_SCANDEF OUT_NOTES
# FRESH_DIR holds the fresh pass's scan.def, plan.txt and snapshot.txt. Flops that the previous
# chains list but the design lacks are gone, design flops that they leave out are added. The
# notes file is a Tcl dict of what the case did, for check.tcl.

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. src planner tests dropcheck.tcl]
source [file join $here scandef.tcl]

proc flop_element {name} { list $name SI QN 1 }

proc flops_of {chain} {
    lmap element [lindex $chain 3] { expr {[lindex $element 3] == 1 ? [lindex $element 0] : [continue]} }
}

proc without {chain names} {
    lset chain 3 [lmap element [lindex $chain 3] { expr {[lindex $element 0] in $names ? [continue] : $element} }]
    return $chain
}

# ELEMENTS inserted after the flop AFTER (at the head when AFTER is "")
proc insert_after {chain after elements} {
    set list [lindex $chain 3]
    set at [expr {$after eq "" ? 0 : [lsearch -exact -index 0 $list $after] + 1}]
    lset chain 3 [linsert $list $at {*}$elements]
    return $chain
}

proc gone_elements {prefix count} {
    set result {}
    for {set k 0} {$k < $count} {incr k} { lappend result [flop_element ${prefix}_$k] }
    return $result
}

# Extra wire of the hops around flop K of FLOPS when it is taken out
proc path_distance {points} {
    set total 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] { set total [expr {$total + [dc::distance $a $b]}] }
    return $total
}

# Balance bound of the fresh plan's groups
proc bound_of {chain} {
    global DP DF
    set bounds [dc::bounds]
    return [dict get $bounds [dc::chain_group $chain]]
}

lassign $argv case fresh out notesPath
if {$notesPath eq ""} {
    puts stderr "usage: tclsh previous.tcl CASE FRESH_DIR OUT_SCANDEF OUT_NOTES"
    exit 2
}
set chains [read_scandef [file join $fresh scan.def]]
dc::read_snapshot [file join $fresh snapshot.txt] DS
dc::read_plan [file join $fresh plan.txt] DP
dc::prepare
set handle [open [file join $fresh scan.def]]
regexp {DESIGN (\S+) ;} [read $handle] - design
close $handle
set notes [dict create case $case]

switch -- $case {
    bunched {
        # chain 0 loses a run of eight flops (added), chain 1 holds four flops the design lacks
        set zero [lindex $chains 0]
        set run [lrange [flops_of $zero] 20 27]
        set zero [without $zero $run]
        set one [lindex $chains 1]
        set ones [flops_of $one]
        set one [insert_after $one [lindex $ones 25] [gone_elements drop_gone_q 4]]
        dict set notes added $run
        dict set notes gone [lmap e [gone_elements drop_gone_q 4] { lindex $e 0 }]

        # hand edit: the pair of neighbours on chain 1 whose swap costs the least wire
        set best ""
        for {set k 2} {$k < 20} {incr k} {
            lassign [lrange $ones [expr {$k - 1}] [expr {$k + 2}]] before a b after
            set cost [expr {[path_distance [list $before $b $a $after]] - [path_distance [list $before $a $b $after]]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $a $b] }
        }
        lassign $best swapCost a b
        set list [lindex $one 3]
        set ia [lsearch -exact -index 0 $list $a]
        set ib [lsearch -exact -index 0 $list $b]
        lset list $ia [flop_element $b]
        lset list $ib [flop_element $a]
        lset one 3 $list
        dict set notes swapped [list $b $a]
        dict set notes swap_saving [format %.3f $swapCost]

        # hand edit: the flop of chain 1 (past the swap) that costs the least wire on chain 0
        set zeros [flops_of $zero]
        set best ""
        foreach flop [lrange [flops_of $one] 30 end] {
            if {[string match drop_gone_q* $flop]} continue
            foreach p [lrange $zeros 0 end-1] q [lrange $zeros 1 end] {
                set cost [expr {[dc::distance $p $flop] + [dc::distance $flop $q] - [dc::distance $p $q]}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $flop $p] }
            }
        }
        lassign $best moveCost flop after
        set one [without $one [list $flop]]
        set zero [insert_after $zero $after [list [flop_element $flop]]]
        dict set notes moved $flop
        dict set notes moved_to 0
        set chains [list $zero $one]
    }
    far_excess {
        # the last chain in port order hands its last flops to chain 0 until chain 0 is four
        # above the bound
        set last [expr {[llength $chains] - 1}]
        set bound [bound_of 0]
        set excess [expr {[llength [flops_of [lindex $chains 0]]] - $bound + 4}]
        set excess [expr {max($excess, 4)}]
        set give [lrange [flops_of [lindex $chains $last]] end-[expr {$excess - 1}] end]
        lset chains $last [without [lindex $chains $last] $give]
        set zero [lindex $chains 0]
        lset zero 3 [concat [lindex $zero 3] [lmap flop $give { flop_element $flop }]]
        lset chains 0 $zero
        dict set notes given $give
        dict set notes bound $bound
    }
    new_class {
        # the falling-edge class held by the fewest chains keeps four flops on one chain; the
        # rest of it is added
        set holders {}
        set index -1
        foreach chain $chains {
            incr index
            foreach flop [flops_of $chain] {
                set class $DF(classOf,$flop)
                if {[string match */fall $class]} { dict lappend holders $class $index }
            }
        }
        set pick ""
        dict for {class list} $holders {
            set count [llength [lsort -unique $list]]
            set size [llength $list]
            if {$size >= 8 && ($pick eq "" || $count < [lindex $pick 1])} { set pick [list $class $count] }
        }
        set class [lindex $pick 0]
        set keeper [lindex [dict get $holders $class] 0]
        set members {}
        foreach chain $chains {
            foreach flop [flops_of $chain] { if {$DF(classOf,$flop) eq $class} { lappend members $flop } }
        }
        set kept [lrange [lmap flop $members { expr {$DF(chainOf,$flop) == $keeper ? $flop : [continue]} }] 0 3]
        set added [lmap flop $members { expr {$flop in $kept ? [continue] : $flop} }]
        set chains [lmap chain $chains { without $chain $added }]
        dict set notes class $class
        dict set notes holder $keeper
        dict set notes added $added
    }
    one_short {
        # the shortest chain gives flops to every other chain below the bound, which leaves it
        # short and every other chain at the bound
        set lengths [lmap chain $chains { llength [flops_of $chain] }]
        set short [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        set bound [bound_of $short]
        set given {}
        for {set i 0} {$i < [llength $chains]} {incr i} {
            if {$i == $short} continue
            set need [expr {$bound - [llength [flops_of [lindex $chains $i]]]}]
            if {$need <= 0} continue
            set give [lrange [flops_of [lindex $chains $short]] end-[expr {$need - 1}] end]
            lset chains $short [without [lindex $chains $short] $give]
            set chain [lindex $chains $i]
            lset chain 3 [concat [lindex $chain 3] [lmap flop $give { flop_element $flop }]]
            lset chains $i $chain
            lappend given {*}$give
        }
        dict set notes short $short
        dict set notes short_length [llength [flops_of [lindex $chains $short]]]
        dict set notes given $given
    }
    class_change {
        # three flops of a chain of the rising clk_b and clk_c group are put on the first chain of
        # the clk_a group, as if their clock had changed, and two flops the design lacks on it too
        set source ""
        set target ""
        set index -1
        foreach chain $chains {
            incr index
            set classes [lsort -unique [lmap flop [flops_of $chain] { set DF(classOf,$flop) }]]
            if {$source eq "" && "clk_b/rise" in $classes} { set source $index }
            if {$target eq "" && [string match clk_a/* [lindex $classes 0]]} { set target $index }
        }
        set moved [lrange [lmap flop [flops_of [lindex $chains $source]] {
            expr {$DF(classOf,$flop) eq "clk_b/rise" ? $flop : [continue]} }] 0 2]
        lset chains $source [without [lindex $chains $source] $moved]
        set flops [flops_of [lindex $chains $target]]
        set middle [lindex $flops [expr {[llength $flops] / 2}]]
        lset chains $target [insert_after [lindex $chains $target] $middle \
            [concat [lmap flop $moved { flop_element $flop }] [gone_elements drop_gone_q 2]]]
        dict set notes class_changes $moved
        dict set notes from $source
        dict set notes target $target
        dict set notes gone {drop_gone_q_0 drop_gone_q_1}
    }
    split - unreadable {
        # split: the fresh chains of every class mixed, for a spec that keeps the clocks apart;
        # unreadable: the fresh chains, with one element line cut short below
    }
    chain_count {
        set zero [lindex $chains 0]
        lset zero 2 [lindex $chains end 2]
        lset zero 3 [concat {*}[lmap chain $chains { lindex $chain 3 }]]
        set chains [list $zero]
    }
    ports {
        set zero [lindex $chains 0]
        set one [lindex $chains 1]
        set stop [lindex $zero 2]
        lset zero 2 [lindex $one 2]
        lset one 2 $stop
        set chains [list $zero $one]
    }
    not_matching {
        # three flops of every five renamed, so that two fifths still match
        set count 0
        set chains [lmap chain $chains {
            lset chain 3 [lmap element [lindex $chain 3] {
                if {[lindex $element 3] == 1 && [incr count] % 5 < 3} { lset element 0 drop_other_q_$count }
                set element
            }]
            set chain
        }]
    }
    default {
        puts stderr "previous.tcl: unknown case $case"
        exit 2
    }
}

write_scandef $out $design $chains "previous chains of the drop case $case, made by tests/cases/drop/previous.tcl"

if {$case eq "unreadable"} {
    set handle [open $out]
    set lines [split [read $handle] \n]
    close $handle
    set at [lsearch -regexp $lines {\( IN SI \)}]
    incr at 3
    lset lines $at "[lindex [dc::fields [lindex $lines $at]] 0] ( IN SI ( OUT QN )"
    set handle [open $out w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    dict set notes line [expr {$at + 1}]
}
set handle [open $notesPath w]
puts $handle $notes
close $handle
