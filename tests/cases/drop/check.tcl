# Checks of a small drop case's outputs, by the rules of the specification's netlist drop:
#   tclsh check.tcl pass1 NOTES DIR          the pass-1 folder of a run with -previous
#   tclsh check.tcl pass2 NOTES RUN PREVIOUS both passes of a run, against the previous SCANDEF
#   tclsh check.tcl trace TRACED REFERENCE   a traced SCANDEF against the one the tool wrote
# Each check prints PASS or FAIL with its name; the exit status is 1 when one failed.

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
source [file join $root src planner tests dropcheck.tcl]
source [file join $here scandef.tcl]

set failed 0
proc verdict {name failures} {
    global failed
    if {[llength $failures]} {
        incr failed
        puts "FAIL $name"
        foreach failure [lrange $failures 0 19] { puts "  $failure" }
        if {[llength $failures] > 20} { puts "  ... [expr {[llength $failures] - 20}] more" }
    } else {
        puts "PASS $name"
    }
}

proc need {path} {
    if {![file exists $path]} { error "missing $path" }
    return $path
}

# Report lines of the change figures: the change line of each chain, the lists by kind in their
# order, the totals, and the gone and broken counts by reason
proc read_report {path} {
    set report [dict create chains {} moved {} added {} gone_lines {} broken_lines {} totals {} gone {} broken {}]
    set handle [open [need $path]]
    while {[gets $handle line] >= 0} {
        set f [dc::fields $line]
        switch -- [lindex $f 0] {
            change { dict set report chains [lindex $f 1] [lrange $f 2 end] }
            moved - added { dict lappend report [lindex $f 0] [join $f " "] }
            gone - broken { dict lappend report [lindex $f 0]_lines [join $f " "] }
            total {
                if {[lindex $f 1] ne "change"} continue
                set kind [lindex $f 2]
                if {$kind in {gone broken}} {
                    foreach {reason count} [lrange $f 3 end] { dict set report $kind $reason $count }
                } else {
                    foreach {key value} [lrange $f 2 end] { dict set report totals $key $value }
                }
            }
        }
    }
    close $handle
    return $report
}

# The plan's lines of KIND as the report prints them
proc plan_lines {kind} {
    global DP
    lmap line $DP($kind) { join [concat $kind $line] " " }
}

# Report lines of KIND against the plan's, in order
proc compare_lines {what have want} {
    if {$have eq $want} { return {} }
    set missing [lmap line $want { expr {$line in $have ? [continue] : $line} }]
    set extra [lmap line $have { expr {$line in $want ? [continue] : $line} }]
    if {![llength $missing] && ![llength $extra]} {
        return [list "$what: the lines are the plan's in another order or count"]
    }
    return [list "$what: the lines differ from the plan's (missing [lrange $missing 0 2], extra [lrange $extra 0 2])"]
}

# Each change line of the report is the plan's
proc compare_change_lines {what report} {
    global DP
    set failures {}
    set want {}
    foreach line $DP(change) { dict set want [lindex $line 0] [lrange $line 1 end] }
    if {[lsort [dict keys [dict get $report chains]]] ne [lsort [dict keys $want]]} {
        lappend failures "$what: change lines for chains {[lsort [dict keys [dict get $report chains]]]}, the plan has {[lsort [dict keys $want]]}"
    }
    dict for {id pairs} $want {
        if {[dict exists $report chains $id] && [dict get $report chains $id] ne $pairs} {
            lappend failures "$what: change $id is {[dict get $report chains $id]}, the plan's is {$pairs}"
        }
    }
    return $failures
}

# Share of the kept hops among the previous hops between survivors, as the report gives it
proc check_share {what report} {
    if {![dict exists $report totals share]} { return [list "$what: no share"] }
    set survivors [dc::stat change_hops_survivors]
    set share [expr {$survivors > 0 ? double([dc::stat change_hops_kept]) / $survivors : 0.0}]
    if {abs([dict get $report totals share] - $share) > 0.00006} {
        return [list "$what: share is [dict get $report totals share], kept over survivors' hops is [format %.4f $share]"]
    }
    return {}
}

# Reason counts without the zero ones, sorted by reason
proc nonzero {counts} {
    set result {}
    foreach reason [lsort [dict keys $counts]] {
        if {[dict get $counts $reason] != 0} { lappend result $reason [dict get $counts $reason] }
    }
    return $result
}

proc expect_pairs {what have want} {
    set failures {}
    dict for {key value} $want {
        if {![dict exists $have $key]} {
            lappend failures "$what: no $key"
        } elseif {[dict get $have $key] != $value} {
            lappend failures "$what: $key is [dict get $have $key], expected $value"
        }
    }
    return $failures
}

# The pass-1 report against its plan
proc check_report_pass1 {path} {
    global DP
    set report [read_report $path]
    set failures [compare_change_lines "report" $report]
    foreach kind {moved added} {
        lappend failures {*}[compare_lines "report: $kind" [dict get $report $kind] [plan_lines $kind]]
    }
    foreach kind {gone broken} {
        lappend failures {*}[compare_lines "report: $kind" [dict get $report ${kind}_lines] [plan_lines $kind]]
    }
    set want [dict create survivors [dc::stat change_survivors] kept [dc::stat change_survivors_kept] \
        balance_moves [dc::stat change_balance_moves] balance_minimum [dc::stat change_balance_minimum] \
        added [dc::stat change_added] class [dc::stat change_class] \
        hops_previous [dc::stat change_hops_previous] hops_survivors [dc::stat change_hops_survivors] \
        hops_kept [dc::stat change_hops_kept]]
    lappend failures {*}[expect_pairs "report: total" [dict get $report totals] $want]
    lappend failures {*}[check_share "report" $report]
    foreach kind {gone broken} {
        set want {}
        foreach line $DP($kind) { dict incr want [lindex $line end] }
        if {[nonzero [dict get $report $kind]] ne [nonzero $want]} {
            lappend failures "report: total $kind {[dict get $report $kind]}, the plan gives {$want}"
        }
    }
    return $failures
}

# Hand edits of the bunched case stay, when undoing them saves less than one change cost
proc check_hand_edits {notes flopsOf} {
    global DS
    set failures {}
    set cost [dc::stat change_cost_um]
    lassign [dict get $notes swapped] first second
    set saving [dict get $notes swap_saving]
    if {$saving >= $cost} {
        lappend failures "case: undoing the swap saves $saving um, not less than the change cost $cost um"
    }
    set found 0
    foreach id [dict keys $flopsOf] {
        set flops [dict get $flopsOf $id]
        set at [lsearch -exact $flops $first]
        if {$at < 0} continue
        set found 1
        if {[lindex $flops [expr {$at + 1}]] ne $second} {
            lappend failures "hand edit: $second no longer follows $first (chain $id: [lrange $flops [expr {max(0, $at - 2)}] [expr {$at + 3}]])"
        }
    }
    if {!$found} { lappend failures "hand edit: $first is on no chain" }
    set moved [dict get $notes moved]
    set target [dict get $notes moved_to]
    if {$moved ni [dict get $flopsOf $target]} {
        lappend failures "hand edit: $moved is no longer on chain $target"
    }
    return $failures
}

proc flops_by_chain {} {
    global DP
    set result {}
    foreach id $DP(chains) { dict set result $id [dc::chain_flops $id] }
    return $result
}

# Plan checks of pass 1, with the pieces' bridges read by the planner tests' own checks
proc check_new_pieces {dir} {
    global root
    foreach file {plancheck.tcl checks.tcl refplan.tcl} { uplevel #0 [list source [file join $root tests unit $file]] }
    namespace eval ::t [list variable work $dir]
    set strip {{path keys tag} {
        set handle [open $path]
        set lines {}
        foreach line [split [read $handle] \n] {
            set f [dc::fields $line]
            if {[lindex $f 0] in $keys} continue
            # a clock without a source port (a divided clock) is beyond the planner tests' reader;
            # its flops are off the chains, so the classes of the chained flops do not change
            if {[lindex $f 0] eq "clock" && [llength $f] < 4} continue
            if {[lindex $f 0] eq "stat" && [string match change_* [lindex $f 1]]} continue
            lappend lines $line
        }
        close $handle
        return [rp::write [file join $::t::work checked_$tag.txt] [join $lines \n]]
    }}
    pc::load [apply $strip [file join $dir snapshot.txt] {previous_chain previous} snapshot] \
        [apply $strip [file join $dir plan.txt] [dict keys $dc::planKeys] plan]
    return [dc::check_new_pieces]
}

proc pass1 {notesPath dir} {
    global DP DF
    set notes [read_notes $notesPath]
    set case [dict get $notes case]
    dc::load [need [file join $dir snapshot.txt]] [need [file join $dir plan.txt]]
    if {![llength $::DS(prev,ids)]} {
        verdict "$case pass 1: snapshot" [list "the snapshot holds no previous_chain line"]
        return
    }
    verdict "$case pass 1: matching, balance, hops and stats" [dc::check_pass1]
    verdict "$case pass 1: report" [check_report_pass1 [file join $dir report.txt]]
    set failures {}
    switch -- $case {
        bunched {
            foreach name [dict get $notes added] {
                if {[lsearch -exact -index 0 $DP(added) $name] < 0} { lappend failures "added: $name has no added line" }
            }
            foreach name [dict get $notes gone] {
                if {[lsearch -exact -index 0 $DP(gone) $name] < 0} { lappend failures "gone: $name has no gone line" }
            }
            if {[dc::stat change_balance_minimum] != 0 || [dc::stat change_balance_moves] != 0} {
                lappend failures "balance: [dc::stat change_balance_moves] moves, minimum [dc::stat change_balance_minimum], expected none"
            }
            lappend failures {*}[check_hand_edits $notes [flops_by_chain]]
        }
        far_excess {
            if {[dc::stat change_balance_minimum] < 4} {
                lappend failures "balance: minimum [dc::stat change_balance_minimum], the case has at least 4 excess survivors"
            }
        }
        new_class {
            lappend failures {*}[check_new_pieces $dir]
            set holder [dict get $notes holder]
            set elsewhere {}
            foreach name [dict get $notes added] {
                if {$DF(chainOf,$name) ne $holder} { lappend elsewhere $name }
            }
            puts "new_class: [llength $elsewhere] of [llength [dict get $notes added]] added [dict get $notes class] flops in new pieces off chain $holder"
        }
        one_short {
            set short [dict get $notes short]
            set length [llength [dc::chain_flops $short]]
            if {[dc::stat change_balance_moves] != 0} { lappend failures "balance: [dc::stat change_balance_moves] moves, expected none" }
            if {$length != [dict get $notes short_length]} {
                lappend failures "balance: the short chain $short holds $length flops, it had [dict get $notes short_length] survivors and nothing was added"
            }
        }
        class_change {
            set group ""
            foreach name [dict get $notes class_changes] {
                set line [lsearch -inline -exact -index 0 $DP(added) $name]
                if {$line eq "" || [lindex $line 2] ne "class"} {
                    lappend failures "class: $name has no added line with class"
                } elseif {[dc::group_of $DF(classOf,$name)] ne [dc::chain_group $DF(chainOf,$name)]} {
                    lappend failures "class: $name is on chain $DF(chainOf,$name), outside its group"
                }
            }
            if {[dc::stat change_class] != [llength [dict get $notes class_changes]]} {
                lappend failures "class: change_class is [dc::stat change_class], the case made [llength [dict get $notes class_changes]]"
            }
        }
    }
    verdict "$case pass 1: case figures" $failures
}

proc read_notes {path} {
    set handle [open [need $path]]
    set notes [read $handle]
    close $handle
    return $notes
}

# Chains of a SCANDEF as a dict of id to flops (latches left out), by port pair order
proc scandef_flops {path} {
    set result {}
    set id 0
    foreach chain [read_scandef [need $path]] {
        dict set result $id [lmap element [lindex $chain 3] { expr {[lindex $element 3] > 0 ? [lindex $element 0] : [continue]} }]
        incr id
    }
    return $result
}

proc pass2 {notesPath run previous} {
    global DS DP DF
    set notes [read_notes $notesPath]
    set case [dict get $notes case]

    # each round's plan against the chains it was given
    set rounds [lsort -dictionary [glob -nocomplain -directory [file join $run pass2] snapshot*.txt]]
    if {![llength $rounds]} { verdict "$case pass 2: rounds" [list "no pass-2 snapshot"]; return }
    set passTwoBroken {}
    set reportLines [dict create moved {} broken {}]
    set brokenCounts {}
    set moves 0
    set keptBefore ""
    foreach snapshot $rounds {
        set plan [string map {snapshot plan} $snapshot]
        dc::load $snapshot [need $plan]
        set name [file tail $plan]
        verdict "$case pass 2 $name: moves and broken hops against the chains as built, and the state it leaves" \
            [concat [dc::check_format] [dc::check_pass2]]
        foreach line $DP(broken) {
            lappend passTwoBroken $line
            dict incr brokenCounts [lindex $line 3]
        }
        foreach kind {moved broken} { dict lappend reportLines $kind {*}[plan_lines $kind] }
        incr moves [llength $DP(moved)]
        if {$keptBefore eq ""} { set keptBefore [dc::stat change_hops_kept_before] }
    }

    # pass 2's report: the moved and broken lines of every round in turn and their totals, and
    # the other figures as the last round leaves them
    set report [read_report [file join $run pass2 report.txt]]
    set failures [compare_change_lines "report: pass 2" $report]
    lappend failures {*}[compare_lines "report: pass 2 moved" [dict get $report moved] [dict get $reportLines moved]]
    lappend failures {*}[compare_lines "report: pass 2 broken" [dict get $report broken_lines] [dict get $reportLines broken]]
    lappend failures {*}[compare_lines "report: pass 2 added" [dict get $report added] [plan_lines added]]
    lappend failures {*}[compare_lines "report: pass 2 gone" [dict get $report gone_lines] [plan_lines gone]]
    set want [dict create survivors [dc::stat change_survivors] kept [dc::stat change_survivors_kept] \
        moves $moves added [dc::stat change_added] class [dc::stat change_class] \
        hops_previous [dc::stat change_hops_previous] hops_survivors [dc::stat change_hops_survivors] \
        hops_kept [dc::stat change_hops_kept] hops_kept_before $keptBefore]
    lappend failures {*}[expect_pairs "report: pass 2 total" [dict get $report totals] $want]
    lappend failures {*}[check_share "report: pass 2" $report]
    if {[nonzero [dict get $report broken]] ne [nonzero $brokenCounts]} {
        lappend failures "report: pass 2 broken by reason {[dict get $report broken]}, the rounds' lines add up to {$brokenCounts}"
    }
    set gone {}
    foreach line $DP(gone) { dict incr gone [lindex $line end] }
    if {[nonzero [dict get $report gone]] ne [nonzero $gone]} {
        lappend failures "report: pass 2 gone by reason {[dict get $report gone]}, the last round gives {$gone}"
    }
    verdict "$case pass 2: report" $failures

    # whole drop: every previous hop kept in the final chains, or broken once in one of the passes
    dc::load [file join $run pass1 snapshot.txt] [file join $run pass1 plan.txt]
    set passOneBroken $DP(broken)
    set kinds {}
    foreach name $DF(previous) { dict set kinds $name $DF(kind,$name) }
    set final [scandef_flops [file join $run pass2 scan.def]]
    array set elems {}
    dict for {id flops} $final { set elems($id) [lmap flop $flops { list $flop SI QN 1 }] }
    set failures {}
    set keptFinal 0
    foreach hop $DF(hops) {
        lassign $hop id driver load
        set isKept [expr {[dict get $kinds $driver] eq "survivor" && [dict get $kinds $load] eq "survivor" &&
                          [dc::kept_in elems $driver $load]}]
        set inPassTwo [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 2 $passTwoBroken $load] $driver]
        set lines [concat [lsearch -all -inline -exact -index 1 \
            [lsearch -all -inline -exact -index 2 $passOneBroken $load] $driver] $inPassTwo]
        set lines [lsearch -all -inline -exact -index 0 $lines $id]
        if {$isKept} {
            incr keptFinal
            if {[llength $inPassTwo]} {
                lappend failures "drop: hop $driver to $load is kept in the final chains and broken by pass 2"
            }
        } elseif {[llength $lines] != 1} {
            lappend failures "drop: hop $driver to $load of previous chain $id, not kept in the final chains, has [llength $lines] broken lines"
        }
    }
    if {[dict exists $report totals hops_kept] && [dict get $report totals hops_kept] != $keptFinal} {
        lappend failures "drop: pass 2's report keeps [dict get $report totals hops_kept] hops, the final SCANDEF keeps $keptFinal"
    }
    set keptSurvivors 0
    foreach name $DF(previous) {
        if {[dict get $kinds $name] ne "survivor"} continue
        set id $DF(prevChain,$name)
        if {[dict exists $final $id] && $name in [dict get $final $id]} { incr keptSurvivors }
    }
    if {[dict exists $report totals kept] && [dict get $report totals kept] != $keptSurvivors} {
        lappend failures "drop: pass 2's report keeps [dict get $report totals kept] survivors on their chains, the final SCANDEF $keptSurvivors"
    }
    verdict "$case drop: every previous hop kept or broken once" $failures

    # hand edits and class changes in the final chains
    set failures {}
    switch -- $case {
        bunched { lappend failures {*}[check_hand_edits $notes $final] }
        class_change {
            dc::load [file join $run pass1 snapshot.txt] [file join $run pass1 plan.txt]
            foreach name [dict get $notes class_changes] {
                set on ""
                dict for {id flops} $final { if {$name in $flops} { set on $id } }
                if {$on eq ""} {
                    lappend failures "class: $name is on no final chain"
                } elseif {[dc::group_of $DF(classOf,$name)] ne [dc::chain_group $on]} {
                    lappend failures "class: $name ends on chain $on, outside its group"
                }
            }
        }
    }
    verdict "$case final chains: case figures" $failures
}

proc trace {traced reference} {
    set have [scandef_flops $traced]
    set want [scandef_flops $reference]
    set failures {}
    set full [lmap chain [read_scandef $traced] { lindex $chain 3 }]
    set fullWant [lmap chain [read_scandef $reference] { lindex $chain 3 }]
    if {$full ne $fullWant} {
        dict for {id flops} $want {
            if {![dict exists $have $id] || [dict get $have $id] ne $flops} {
                lappend failures "trace: chain $id differs from [file tail $reference]"
            }
        }
        if {![llength $failures]} { lappend failures "trace: the chains' elements differ (latches or pins)" }
    }
    set ports [lmap chain [read_scandef $traced] { lrange $chain 1 2 }]
    set portsWant [lmap chain [read_scandef $reference] { lrange $chain 1 2 }]
    if {$ports ne $portsWant} { lappend failures "trace: ports {$ports}, expected {$portsWant}" }
    verdict "trace of [file tail [file dirname $traced]] against [file tail [file dirname $reference]]" $failures
}

set mode [lindex $argv 0]
if {[catch {
    switch -- $mode {
        pass1 { pass1 {*}[lrange $argv 1 end] }
        pass2 { pass2 {*}[lrange $argv 1 end] }
        trace { trace {*}[lrange $argv 1 end] }
        default { error "usage: tclsh check.tcl pass1|pass2|trace ..." }
    }
} message]} {
    puts "FAIL $mode [lrange $argv 1 end]: $message"
    exit 1
}
exit [expr {$failed > 0}]
