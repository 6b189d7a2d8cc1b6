# Change figures of a netlist drop, read from a snapshot and its plan and checked against the
# previous chains. Shared by the planner's drop cases and the small drop cases.

namespace eval dc {
    variable planKeys {survivor 4 moved 5 added 4 gone 4 broken 5 change 16}
    variable changeKeys {survivors_kept moved_in moved_out added gone hops_survivors hops_kept}
    variable reasons {gone class balance added limit slack wire hold}
    variable passOneReasons {gone class balance added limit slack wire}
    variable passTwoReasons {added limit slack wire hold}
    variable goneCodes {not_found synchronizer dont_touch no_scan_cell clock_uncontrolled shift_uncontrolled excluded}
}

# Fields of a line; names may hold backslashes, so lines are never read as Tcl lists
proc dc::fields {line} {
    set result {}
    foreach field [regexp -all -inline {\S+} $line] {
        if {[string index $field 0] eq "#"} break
        lappend result $field
    }
    return $result
}

# Snapshot reader
# Keeps what the change figures need: instances and their places, flop masters, the spec, the
# previous chains and, in pass 2, the chains as built.
proc dc::read_snapshot {path arrayName} {
    upvar 1 $arrayName DS
    array unset DS
    set DS(path) $path
    set DS(insts) {}
    set DS(mix) {}
    set DS(mix_all) 0
    set DS(options) {}
    set DS(prev,ids) {}
    set DS(built,ids) {}
    set DS(scan_in) {}
    set DS(scan_out) {}
    set DS(dbu) 1000
    set DS(stage) place
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set f [fields $line]
        if {![llength $f]} continue
        switch -- [lindex $f 0] {
            stage { set DS(stage) [lindex $f 1] }
            dbu { set DS(dbu) [lindex $f 1] }
            libcell { set DS(size,[lindex $f 1]) [lrange $f 3 4] }
            lseq { if {[lindex $f 2] eq "ff"} { set DS(ff,[lindex $f 1]) 1 } }
            inst {
                lassign $f - name master x y
                set DS(inst,$name) [list $master $x $y]
                lappend DS(insts) $name
            }
            port { set DS(port,[lindex $f 1]) [lrange $f 3 4] }
            spec {
                switch -- [lindex $f 1] {
                    chains { set DS(chains) [lindex $f 2] }
                    scan_in { set DS(scan_in) [lrange $f 2 end] }
                    scan_out { set DS(scan_out) [lrange $f 2 end] }
                    mix { lappend DS(mix) [lrange $f 3 end] }
                    mix_all { set DS(mix_all) 1 }
                    option { dict set DS(options) [lindex $f 2] [lrange $f 3 end] }
                }
            }
            previous_chain {
                lassign $f - id in out
                lappend DS(prev,ids) $id
                set DS(prev,ports,$id) [list $in $out]
                set DS(prev,flops,$id) {}
            }
            previous {
                lassign $f - id name
                lappend DS(prev,flops,$id) $name
            }
            chain {
                lassign $f - id in out
                lappend DS(built,ids) $id
                set DS(built,ports,$id) [list $in $out]
                set DS(built,elems,$id) {}
            }
            elem {
                lassign $f - id inst in out bits
                lappend DS(built,elems,$id) [list $inst $in $out $bits]
            }
        }
    }
    close $handle
    foreach id $DS(prev,ids) {
        if {![info exists DS(prev,flops,$id)]} { set DS(prev,flops,$id) {} }
    }
    return
}

# Plan reader
# Drop lines are checked for their field count here; the rest of the plan is taken as it stands.
proc dc::read_plan {path arrayName} {
    variable planKeys
    upvar 1 $arrayName DP
    array unset DP
    set DP(path) $path
    set DP(errors) {}
    set DP(chains) {}
    set DP(offs) {}
    set DP(cells) {}
    set DP(stats) {}
    foreach key [dict keys $planKeys] { set DP($key) {} }
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set f [fields $line]
        if {![llength $f]} continue
        set key [lindex $f 0]
        if {[dict exists $planKeys $key]} {
            if {[llength $f] != [dict get $planKeys $key]} {
                lappend DP(errors) "line $number: $key line with [llength $f] fields: $line"
                continue
            }
            lappend DP($key) [lrange $f 1 end]
            continue
        }
        switch -- $key {
            pass { set DP(pass) [lindex $f 1] }
            chain {
                lassign $f - id in out
                lappend DP(chains) $id
                set DP(ports,$id) [list $in $out]
                set DP(elems,$id) {}
            }
            elem {
                lassign $f - id inst in out bits class
                lappend DP(elems,$id) [list $inst $in $out $bits $class]
            }
            off { dict set DP(offs) [lindex $f 1] [lindex $f 2] }
            cell { lappend DP(cells) [list [lindex $f 1] [lindex $f 2] [lindex $f 5]] }
            stat {
                if {[dict exists $DP(stats) [lindex $f 1]]} {
                    lappend DP(errors) "line $number: stat [lindex $f 1] twice"
                }
                dict set DP(stats) [lindex $f 1] [lindex $f 2]
            }
        }
    }
    close $handle
    return
}

# Loads a snapshot and its plan into the globals DS and DP and works out the facts that the
# checks share: flops and classes, groups, matching and the previous hops
proc dc::load {snapPath planPath} {
    global DS DP DF
    read_snapshot $snapPath DS
    read_plan $planPath DP
    array unset DF
    prepare
}

proc dc::is_flop {name} {
    global DS
    if {![info exists DS(inst,$name)]} { return 0 }
    return [info exists DS(ff,[lindex $DS(inst,$name) 0])]
}

# Centre of an instance in um, or the pin of a port given as @NAME
proc dc::centre {name} {
    global DS
    if {[string index $name 0] eq "@"} {
        lassign $DS(port,[string range $name 1 end]) x y
        return [list [expr {$x / double($DS(dbu))}] [expr {$y / double($DS(dbu))}]]
    }
    lassign $DS(inst,$name) master x y
    lassign [expr {[info exists DS(size,$master)] ? $DS(size,$master) : {0 0}}] width height
    return [list [expr {($x + $width / 2.0) / $DS(dbu)}] [expr {($y + $height / 2.0) / $DS(dbu)}]]
}

proc dc::distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Mixing groups: each class to the name of its group, the smallest class name in it
proc dc::group_of {class} {
    global DS DF
    if {$DS(mix_all)} { return all }
    if {![info exists DF(groupMap)]} {
        set groups {}
        foreach members $DS(mix) {
            set merged $members
            set kept {}
            foreach group $groups {
                set shared 0
                foreach member $members { if {$member in $group} { set shared 1 } }
                if {$shared} { lappend merged {*}$group } else { lappend kept $group }
            }
            set groups [linsert $kept end [lsort -unique $merged]]
        }
        set DF(groupMap) {}
        foreach group $groups {
            foreach member $group { dict set DF(groupMap) $member [lindex [lsort $group] 0] }
        }
    }
    if {[dict exists $DF(groupMap) $class]} { return [dict get $DF(groupMap) $class] }
    return $class
}

# Shared facts in DF:
#   chainOf,INST classOf,INST position,INST (index among the chain's elements)
#   kind,NAME of a previous flop: survivor, class or gone; goneReason,NAME; prevChain,NAME
#   hops: previous hops {chain driver load}
proc dc::prepare {} {
    global DS DP DF
    set DF(chained) {}
    foreach id $DP(chains) {
        set index 0
        foreach elem $DP(elems,$id) {
            lassign $elem inst in out bits class
            set DF(position,$inst) $index
            incr index
            if {$bits == 0} continue
            set DF(chainOf,$inst) $id
            set DF(classOf,$inst) $class
            lappend DF(chained) $inst
        }
    }

    # group of every previous chain: that of most of its matched chainable flops
    set DF(previous) {}
    foreach id $DS(prev,ids) {
        set votes {}
        foreach name $DS(prev,flops,$id) {
            set DF(prevChain,$name) $id
            lappend DF(previous) $name
            if {[is_flop $name] && [info exists DF(classOf,$name)]} {
                dict incr votes [group_of $DF(classOf,$name)]
            }
        }
        set best ""
        foreach group [lsort [dict keys $votes]] {
            if {$best eq "" || [dict get $votes $group] > [dict get $votes $best]} { set best $group }
        }
        set DF(prevGroup,$id) $best
        set DF(votes,$id) $votes
    }

    # matching
    foreach name $DF(previous) {
        set id $DF(prevChain,$name)
        if {![is_flop $name]} {
            set DF(kind,$name) gone
            set DF(goneReason,$name) not_found
        } elseif {[dict exists $DP(offs) $name]} {
            set DF(kind,$name) gone
            set DF(goneReason,$name) [dict get $DP(offs) $name]
        } elseif {![info exists DF(classOf,$name)]} {
            set DF(kind,$name) lost
        } elseif {[group_of $DF(classOf,$name)] ne $DF(prevGroup,$id)} {
            set DF(kind,$name) class
        } else {
            set DF(kind,$name) survivor
        }
    }

    # previous hops, in shift order; the hops from and to the ports are not counted
    set DF(hops) {}
    foreach id $DS(prev,ids) {
        set names $DS(prev,flops,$id)
        foreach driver [lrange $names 0 end-1] load [lrange $names 1 end] {
            lappend DF(hops) [list $id $driver $load]
        }
    }
}

# Flops of chain ID in order, latches left out
proc dc::chain_flops {id} {
    global DP
    set result {}
    foreach elem $DP(elems,$id) {
        if {[lindex $elem 3] > 0} { lappend result [lindex $elem 0] }
    }
    return $result
}

# A hop is kept when its two flops follow each other on one chain, in the same order, with
# nothing between them but latches (delay cells and buffers are not elements)
proc dc::kept_in {elemsName driver load} {
    upvar 1 $elemsName elems
    foreach id [array names elems] {
        set flops [lmap elem $elems($id) { expr {[lindex $elem 3] > 0 ? [lindex $elem 0] : [continue]} }]
        set at [lsearch -exact $flops $driver]
        if {$at >= 0} { return [expr {[lindex $flops [expr {$at + 1}]] eq $load}] }
    }
    return 0
}

proc dc::kept {driver load} {
    global DP
    array set elems {}
    foreach id $DP(chains) { set elems($id) $DP(elems,$id) }
    return [kept_in elems $driver $load]
}

# Stat value or "" when missing
proc dc::stat {name} {
    global DP
    expr {[dict exists $DP(stats) $name] ? [dict get $DP(stats) $name] : ""}
}

# Balance bound of each group, B = max(floor(1.01 F / C), ceil(Fg / Cg)), from the chains that
# the plan gives each group
proc dc::bounds {} {
    global DS DP DF
    set total [llength $DF(chained)]
    set chains [llength $DP(chains)]
    set perGroup {}
    set chainsOf {}
    foreach id $DP(chains) {
        set group [chain_group $id]
        dict lappend chainsOf $group $id
        foreach flop [chain_flops $id] { dict incr perGroup $group }
    }
    set result {}
    dict for {group ids} $chainsOf {
        set flops [expr {[dict exists $perGroup $group] ? [dict get $perGroup $group] : 0}]
        set bar [expr {int(floor(1.01 * $total / $chains + 1e-9))}]
        set ceiling [expr {($flops + [llength $ids] - 1) / [llength $ids]}]
        dict set result $group [expr {max($bar, $ceiling)}]
    }
    return $result
}

# Group of a planned chain: that of its first flop, or of its previous chain when it is empty
proc dc::chain_group {id} {
    global DF
    set flops [chain_flops $id]
    if {[llength $flops]} { return [group_of $DF(classOf,[lindex $flops 0])] }
    expr {[info exists DF(prevGroup,$id)] ? $DF(prevGroup,$id) : ""}
}

# Checks; each returns failures that start with its name

# Drop lines well formed, and each flop named at most once per kind
proc dc::check_format {} {
    global DP
    set failures [lmap error $DP(errors) { string cat "format: " $error }]
    foreach key {survivor moved added gone} {
        set names [lmap line $DP($key) { lindex $line 0 }]
        if {[llength $names] != [llength [lsort -unique $names]]} {
            lappend failures "format: a flop appears on two $key lines"
        }
    }
    return $failures
}

# A plan of a snapshot without previous chains holds no change figure
proc dc::check_fresh {} {
    global DP
    variable planKeys
    set failures {}
    foreach key [dict keys $planKeys] {
        if {[llength $DP($key)]} { lappend failures "fresh: the plan has [llength $DP($key)] $key lines" }
    }
    foreach name [dict keys $DP(stats)] {
        if {[string match change_* $name]} { lappend failures "fresh: the plan has stat $name" }
    }
    return $failures
}

# Every previous flop is a survivor, a class change or gone, with the matching rules' reason
proc dc::check_matching {} {
    global DS DP DF
    set failures {}
    foreach line $DP(survivor) {
        lassign $line name previous chain
        set seen($name) survivor
        if {![info exists DF(kind,$name)]} {
            lappend failures "matching: survivor $name is on no previous chain"
        } elseif {$DF(kind,$name) ne "survivor"} {
            lappend failures "matching: $name is a survivor line, the rules make it [describe $name]"
        } else {
            if {$previous ne $DF(prevChain,$name)} {
                lappend failures "matching: survivor $name gives previous chain $previous, it was on $DF(prevChain,$name)"
            }
            if {$chain ne $DF(chainOf,$name)} {
                lappend failures "matching: survivor $name gives chain $chain, the plan puts it on $DF(chainOf,$name)"
            }
        }
    }
    foreach line $DP(gone) {
        lassign $line name previous reason
        set seen($name) gone
        if {![info exists DF(kind,$name)]} {
            lappend failures "matching: gone $name is on no previous chain"
        } elseif {$DF(kind,$name) ne "gone" || $DF(goneReason,$name) ne $reason} {
            lappend failures "matching: $name is gone with $reason, the rules make it [describe $name]"
        } elseif {$previous ne $DF(prevChain,$name)} {
            lappend failures "matching: gone $name gives previous chain $previous, it was on $DF(prevChain,$name)"
        }
    }
    foreach line $DP(added) {
        lassign $line name chain kind
        if {$kind eq "class"} { set seen($name) class }
        if {$kind ni {new class}} { lappend failures "matching: added $name has kind $kind" }
        if {![info exists DF(chainOf,$name)]} {
            lappend failures "matching: added $name is on no planned chain"
            continue
        }
        if {$chain ne $DF(chainOf,$name)} {
            lappend failures "matching: added $name gives chain $chain, the plan puts it on $DF(chainOf,$name)"
        }
        set want [expr {[info exists DF(kind,$name)] ? $DF(kind,$name) : "new"}]
        if {$kind eq "new" && $want ne "new"} {
            lappend failures "matching: $name is added as new, the rules make it [describe $name]"
        } elseif {$kind eq "class" && $want ne "class"} {
            lappend failures "matching: $name is added as a class change, the rules make it [describe $name]"
        }
    }
    foreach name $DF(previous) {
        if {$DF(kind,$name) eq "lost"} {
            lappend failures "matching: previous flop $name is neither on a chain nor off"
        } elseif {![info exists seen($name)]} {
            lappend failures "matching: previous flop $name ([describe $name]) has no survivor, added or gone line"
        }
    }
    # added flops: chained, on no previous chain
    set added [lmap line $DP(added) { lindex $line 0 }]
    foreach flop $DF(chained) {
        if {![info exists DF(kind,$flop)] && $flop ni $added} {
            lappend failures "matching: $flop is on no previous chain and has no added line"
        }
    }
    return $failures
}

proc dc::describe {name} {
    global DF
    if {![info exists DF(kind,$name)]} { return "an added flop" }
    switch -- $DF(kind,$name) {
        gone { return "gone with $DF(goneReason,$name)" }
        class { return "a class change ($DF(classOf,$name) on a chain of group $DF(prevGroup,$DF(prevChain,$name)))" }
        survivor { return "a survivor" }
        default { return "neither chained nor off" }
    }
}

# Pass 1: survivors and their moves, the balance bound and the minimum
proc dc::check_balance {} {
    global DS DP DF
    set failures {}
    set bounds [bounds]
    array set survivorsOn {}
    foreach id $DP(chains) { set survivorsOn($id) 0 }
    foreach name $DF(previous) {
        if {$DF(kind,$name) eq "survivor"} { incr survivorsOn($DF(prevChain,$name)) }
    }
    set minimum 0
    foreach id $DP(chains) {
        set group [chain_group $id]
        set bound [dict get $bounds $group]
        set excess($id) [expr {max(0, $survivorsOn($id) - $bound)}]
        set room($id) [expr {$bound - $survivorsOn($id)}]
        incr minimum $excess($id)
        set length [llength [chain_flops $id]]
        if {$length > $bound} {
            lappend failures "balance: chain $id holds $length flops, above the bound $bound of its group"
        }
    }
    set DF(minimum) $minimum
    set DF(bounds) $bounds

    # moves for wire come on top of the balance moves, and a chain may then give and take
    array set out {}
    array set in {}
    set moves 0
    set wire [llength [lsearch -all -index 3 $DP(moved) wire]]
    foreach line $DP(moved) {
        lassign $line name from to reason
        if {$reason ni {balance wire}} {
            lappend failures "balance: pass 1 moves $name for $reason"
            continue
        }
        if {$reason eq "balance"} { incr moves }
        if {![info exists DF(kind,$name)] || $DF(kind,$name) ne "survivor"} {
            lappend failures "balance: moved $name is not a survivor"
            continue
        }
        if {$from ne $DF(prevChain,$name) || $to ne $DF(chainOf,$name)} {
            lappend failures "balance: moved $name $from to $to, it was on $DF(prevChain,$name) and is planned on $DF(chainOf,$name)"
        }
        if {[chain_group $from] ne [chain_group $to]} {
            lappend failures "balance: $name moves between groups ($from to $to)"
        }
        if {$reason ne "balance"} continue
        incr out($from)
        incr in($to)
    }
    foreach id $DP(chains) {
        set gave [expr {[info exists out($id)] ? $out($id) : 0}]
        set took [expr {[info exists in($id)] ? $in($id) : 0}]
        if {$gave != $excess($id)} {
            lappend failures "balance: chain $id gives $gave survivors, its excess over the bound is $excess($id)"
        }
        if {$wire} continue
        if {$took > 0 && $took > $room($id)} {
            lappend failures "balance: chain $id takes $took survivors with room for $room($id)"
        }
        if {$took > 0 && $gave > 0} {
            lappend failures "balance: chain $id both gives and takes survivors"
        }
    }
    # every survivor that is not moved stays on its previous chain
    set movedNames [lmap line $DP(moved) { lindex $line 0 }]
    foreach name $DF(previous) {
        if {$DF(kind,$name) ne "survivor" || $name in $movedNames} continue
        if {$DF(chainOf,$name) ne $DF(prevChain,$name)} {
            lappend failures "balance: survivor $name is on chain $DF(chainOf,$name), previously $DF(prevChain,$name), with no moved line"
        }
    }
    if {$moves != $minimum} {
        lappend failures "balance: $moves balance moves, the minimum is $minimum"
    }
    return $failures
}

# Every previous hop is kept or has exactly one broken line, with the first reason that holds
# wherever the plan alone decides it
proc dc::check_hops {} {
    global DS DP DF
    variable passOneReasons
    set failures {}
    set movedNames [lmap line $DP(moved) { lindex $line 0 }]
    set balanceNames [lmap line [lsearch -all -inline -index 3 $DP(moved) balance] { lindex $line 0 }]
    set addedNames [lmap line $DP(added) { lindex $line 0 }]
    foreach line $DP(broken) {
        lassign $line id driver load reason
        set key [list $id $driver $load]
        if {[info exists brokenReason($key)]} {
            lappend failures "hops: hop $driver to $load of previous chain $id is broken twice"
        }
        set brokenReason($key) $reason
    }
    set known {}
    foreach hop $DF(hops) {
        lassign $hop id driver load
        dict set known $hop 1
        set both [expr {$DF(kind,$driver) eq "survivor" && $DF(kind,$load) eq "survivor"}]
        set isKept [expr {$both && [kept $driver $load]}]
        set has [info exists brokenReason($hop)]
        if {$isKept && $has} {
            lappend failures "hops: kept hop $driver to $load of previous chain $id has a broken line ($brokenReason($hop))"
            continue
        }
        if {$isKept} continue
        if {!$has} {
            lappend failures "hops: hop $driver to $load of previous chain $id is not kept and has no broken line"
            continue
        }
        set reason $brokenReason($hop)
        if {$reason ni $passOneReasons} {
            lappend failures "hops: hop $driver to $load has reason $reason, not a reason of pass 1"
            continue
        }
        set want ""
        if {$DF(kind,$driver) eq "gone" || $DF(kind,$load) eq "gone"} {
            set want gone
        } elseif {$DF(kind,$driver) eq "class" || $DF(kind,$load) eq "class"} {
            set want class
        } elseif {$driver in $balanceNames || $load in $balanceNames} {
            set want balance
        } elseif {$driver in $movedNames || $load in $movedNames} {
            set want wire
        } else {
            set want [inserted_between $driver $load $addedNames $movedNames]
        }
        if {$want ne "" && $reason ni $want} {
            lappend failures "hops: hop $driver to $load of previous chain $id has reason $reason, the first that holds is [join $want { or }]"
        } elseif {$want eq "" && $reason in {gone balance added}} {
            lappend failures "hops: hop $driver to $load of previous chain $id has reason $reason, which does not hold"
        }
    }
    foreach key [array names brokenReason] {
        if {![dict exists $known $key]} {
            lappend failures "hops: broken line for [lindex $key 1] to [lindex $key 2] on chain [lindex $key 0], which is no previous hop"
        }
    }
    return $failures
}

# Reasons that an insertion gives a hop between two survivors that still follow each other on one
# chain with only added or moved flops (and latches) between them: added, or class when a flop
# between them is of another class and so splits their piece, or either for a hop that bridges two
# pieces. Anything else leaves the reason to the reorder's rules, and the result is empty.
proc dc::inserted_between {driver load added moved} {
    global DF DP
    if {![info exists DF(chainOf,$driver)] || ![info exists DF(chainOf,$load)]} { return "" }
    if {$DF(chainOf,$driver) ne $DF(chainOf,$load)} { return "" }
    set flops [chain_flops $DF(chainOf,$driver)]
    set from [lsearch -exact $flops $driver]
    set to [lsearch -exact $flops $load]
    if {$to <= $from + 1} { return "" }
    # a bridge between two pieces already joins flops of two pieces
    if {$DF(classOf,$driver) ne $DF(classOf,$load)} { set result {class added} } else { set result added }
    foreach flop [lrange $flops [expr {$from + 1}] [expr {$to - 1}]] {
        if {$flop ni $added && $flop ni $moved} { return "" }
        if {$result eq "added" && $DF(classOf,$flop) ne $DF(classOf,$driver)} { set result class }
    }
    return $result
}

# Previous hops between two survivors, and how many of them the plan keeps, on previous chain
# CHAIN or on every chain
proc dc::hop_counts {{chain ""}} {
    global DF
    set survivors 0
    set kept 0
    foreach hop $DF(hops) {
        lassign $hop id driver load
        if {$chain ne "" && $id ne $chain} continue
        if {$DF(kind,$driver) ne "survivor" || $DF(kind,$load) ne "survivor"} continue
        incr survivors
        if {[kept $driver $load]} { incr kept }
    }
    return [list $survivors $kept]
}

# Change stats that give the state of the plan's chains against the previous chains, as the
# plan's own lines give them; the same in every pass and round
proc dc::state_stats {} {
    global DP DF
    variable goneCodes
    set survivors 0
    set kept 0
    set matched 0
    set classChanges 0
    set gone {}
    foreach name $DF(previous) {
        if {!($DF(kind,$name) eq "gone" && $DF(goneReason,$name) eq "not_found")} { incr matched }
        switch -- $DF(kind,$name) {
            survivor {
                incr survivors
                if {$DF(chainOf,$name) eq $DF(prevChain,$name)} { incr kept }
            }
            class { incr classChanges }
            gone { dict incr gone $DF(goneReason,$name) }
        }
    }
    lassign [hop_counts] hopsSurvivors hopsKept
    set expected [dict create \
        change_previous_flops [llength $DF(previous)] change_matched $matched \
        change_survivors $survivors change_survivors_kept $kept \
        change_added [llength $DP(added)] change_class $classChanges \
        change_hops_previous [llength $DF(hops)] change_hops_survivors $hopsSurvivors \
        change_hops_kept $hopsKept]
    foreach code $goneCodes {
        if {[dict exists $gone $code] || [stat change_gone_$code] ne ""} {
            dict set expected change_gone_$code [expr {[dict exists $gone $code] ? [dict get $gone $code] : 0}]
        }
    }
    return $expected
}

# change_broken_REASON counts the plan's broken lines of that reason; a reason without a line
# may go without its stat
proc dc::broken_stats {} {
    global DP
    variable reasons
    set counts {}
    foreach line $DP(broken) { dict incr counts [lindex $line 3] }
    set expected {}
    foreach reason $reasons {
        if {[dict exists $counts $reason] || [stat change_broken_$reason] ne ""} {
            dict set expected change_broken_$reason [expr {[dict exists $counts $reason] ? [dict get $counts $reason] : 0}]
        }
    }
    return $expected
}

proc dc::compare_stats {expected} {
    global DP
    set failures {}
    dict for {name value} $expected {
        set have [stat $name]
        if {$have eq ""} {
            lappend failures "stats: no stat $name"
        } elseif {$have != $value} {
            lappend failures "stats: $name is $have, the plan's lines give $value"
        }
    }
    foreach name [dict keys $DP(stats)] {
        if {[regexp {^change_(gone|broken)_(.*)$} $name] && ![dict exists $expected $name]} {
            lappend failures "stats: $name names no known reason"
        }
    }
    lappend failures {*}[check_cost]
    return $failures
}

# Change stats of pass 1 against what the plan's own lines give
proc dc::check_stats {} {
    global DP DF
    set expected [state_stats]
    dict set expected change_balance_moves [llength [lsearch -all -index 3 $DP(moved) balance]]
    dict set expected change_moves [llength [lsearch -all -index 3 $DP(moved) wire]]
    if {[info exists DF(minimum)]} { dict set expected change_balance_minimum $DF(minimum) }
    return [compare_stats [dict merge $expected [broken_stats]]]
}

# One change line per chain, with the figures in the order of the report. Each figure is what the
# survivor, added and gone lines and the chains give, and the sums are the stats.
proc dc::check_change_lines {} {
    global DP
    variable changeKeys
    set failures {}
    set lines {}
    set bad {}
    foreach line $DP(change) {
        set pairs [lassign $line id]
        if {[dict exists $lines $id] || [dict exists $bad $id]} {
            lappend failures "change: chain $id has two change lines"
            dict set bad $id 1
            continue
        }
        if {$id ni $DP(chains)} {
            lappend failures "change: a change line for chain $id, which the plan does not have"
            continue
        }
        set keys [lmap {key value} $pairs { set key }]
        if {$keys ne $changeKeys} {
            lappend failures "change: chain $id gives {$keys}, expected {$changeKeys}"
            dict set bad $id 1
            continue
        }
        foreach {key value} $pairs {
            if {![string is digit -strict $value]} {
                lappend failures "change: chain $id gives $key \"$value\""
                dict set bad $id 1
            }
        }
        if {![dict exists $bad $id]} { dict set lines $id $pairs }
    }

    foreach key $changeKeys { set sum($key) 0 }
    foreach id $DP(chains) {
        if {![dict exists $lines $id]} {
            if {![dict exists $bad $id]} { lappend failures "change: no change line for chain $id" }
            continue
        }
        set want [dict create survivors_kept 0 moved_in 0 moved_out 0]
        foreach line $DP(survivor) {
            lassign $line name previous chain
            if {$previous eq $id && $chain eq $id} { dict incr want survivors_kept }
            if {$previous ne $id && $chain eq $id} { dict incr want moved_in }
            if {$previous eq $id && $chain ne $id} { dict incr want moved_out }
        }
        dict set want added [llength [lsearch -all -exact -index 1 $DP(added) $id]]
        dict set want gone [llength [lsearch -all -exact -index 1 $DP(gone) $id]]
        lassign [hop_counts $id] hopsSurvivors hopsKept
        dict set want hops_survivors $hopsSurvivors
        dict set want hops_kept $hopsKept
        dict for {key value} $want {
            set have [dict get $lines $id $key]
            incr sum($key) $have
            if {$have != $value} { lappend failures "change: chain $id gives $key $have, the plan's lines give $value" }
        }
    }
    if {[dict size $lines] != [llength $DP(chains)]} { return $failures }

    # the sums against the stats
    set gone 0
    dict for {name value} $DP(stats) {
        if {[string match change_gone_* $name] && [string is digit -strict $value]} { incr gone $value }
    }
    foreach {key total} [list survivors_kept [stat change_survivors_kept] added [stat change_added] gone $gone \
                             hops_survivors [stat change_hops_survivors] hops_kept [stat change_hops_kept] \
                             moved_in $sum(moved_out)] {
        if {$total eq "" || $sum($key) != $total} {
            lappend failures "change: the change lines' $key add up to $sum($key), the plan gives \"$total\""
        }
    }
    return $failures
}

# The change cost is the spec's, or the planner's default of 0.6 um, and pass 1's move cost the
# spec's or the default of 3 um
proc dc::check_cost {} {
    global DS DP
    set failures {}
    set costs {change_cost_um 0.6}
    if {$DP(pass) == 1} { lappend costs change_move_cost_um 3 }
    foreach {name default} $costs {
        set option [string range $name [expr {$name eq "change_cost_um" ? 0 : 7}] end]
        set cost [stat $name]
        set want [expr {[dict exists $DS(options) $option] ? [lindex [dict get $DS(options) $option] 0] : $default}]
        if {![string is double -strict $cost]} {
            lappend failures "stats: $name is \"$cost\""
        } elseif {abs($cost - $want) > 1e-6} {
            lappend failures "stats: $name is $cost, the spec's option or the default gives $want"
        }
    }
    return $failures
}

# Flops between DRIVER and LOAD when both are on one planned chain with DRIVER ahead, as
# {1 FLOPS}, else {0 {}}
proc dc::flops_between {driver load} {
    global DF
    if {![info exists DF(chainOf,$driver)] || ![info exists DF(chainOf,$load)]} { return {0 {}} }
    if {$DF(chainOf,$driver) ne $DF(chainOf,$load)} { return {0 {}} }
    set flops [chain_flops $DF(chainOf,$driver)]
    set from [lsearch -exact $flops $driver]
    set to [lsearch -exact $flops $load]
    if {$to <= $from} { return {0 {}} }
    return [list 1 [lrange $flops [expr {$from + 1}] [expr {$to - 1}]]]
}

# Pass 2 and each further round. The moved and broken lines give what the round changed against
# the chains as built: survivors moved between chains and previous hops kept as built that it
# broke. change_moves and change_broken_REASON count those lines, and every other figure is the
# state of the chains that the round leaves, change_hops_kept_before that of the chains as built.
proc dc::check_pass2 {} {
    global DS DP DF
    variable passTwoReasons
    set failures {}
    if {![llength $DS(built,ids)]} { return [list "pass2: the snapshot holds no chain as built"] }
    array set built {}
    foreach id $DS(built,ids) {
        set built($id) [lmap elem $DS(built,elems,$id) { list {*}$elem - }]
        foreach elem $DS(built,elems,$id) {
            if {[lindex $elem 3] > 0} { set builtChain([lindex $elem 0]) $id }
        }
    }

    # moves between chains
    foreach line $DP(moved) {
        lassign $line name from to reason
        set movedLine($name) 1
        if {$reason ni {wire hold}} { lappend failures "pass2: $name moved for $reason, not wire or hold" }
        if {![info exists builtChain($name)] || $from ne $builtChain($name)} {
            lappend failures "pass2: moved $name gives chain $from, built on [expr {[info exists builtChain($name)] ? $builtChain($name) : {none}}]"
        }
        if {![info exists DF(chainOf,$name)] || $to ne $DF(chainOf,$name)} {
            lappend failures "pass2: moved $name gives chain $to, the plan puts it elsewhere"
        }
        if {$from eq $to} { lappend failures "pass2: moved $name stays on chain $from" }
        if {![info exists DF(kind,$name)] || $DF(kind,$name) ne "survivor"} {
            lappend failures "pass2: moved $name is not a survivor"
        }
    }
    foreach name $DF(previous) {
        if {$DF(kind,$name) ne "survivor" || ![info exists builtChain($name)]} continue
        if {$builtChain($name) ne $DF(chainOf,$name) && ![info exists movedLine($name)]} {
            lappend failures "pass2: survivor $name goes from built chain $builtChain($name) to $DF(chainOf,$name) with no moved line"
        }
    }

    # broken hops, of previous hops that the chains as built kept; added where nothing but flops
    # new since pass 1 came between the two flops
    set fresh {}
    foreach flop $DF(chained) {
        if {![info exists builtChain($flop)]} { lappend fresh $flop }
    }
    foreach line $DP(broken) {
        lassign $line id driver load reason
        set key [list $id $driver $load]
        if {[info exists brokenReason($key)]} { lappend failures "pass2: hop $driver to $load broken twice" }
        set brokenReason($key) $reason
        if {$reason ni $passTwoReasons} { lappend failures "pass2: hop $driver to $load has reason $reason, not a reason of pass 2" }
    }
    set known {}
    set keptBefore 0
    foreach hop $DF(hops) {
        lassign $hop id driver load
        dict set known $hop 1
        set asBuilt [kept_in built $driver $load]
        set now [kept $driver $load]
        set has [info exists brokenReason($hop)]
        if {$asBuilt && $DF(kind,$driver) eq "survivor" && $DF(kind,$load) eq "survivor"} { incr keptBefore }
        if {$asBuilt && !$now && !$has} {
            lappend failures "pass2: hop $driver to $load, kept as built, is broken with no broken line"
            continue
        }
        if {$has && (!$asBuilt || $now)} {
            lappend failures "pass2: hop $driver to $load has a broken line but [expr {$now ? {is kept} : {was not kept as built}}]"
            continue
        }
        if {!$has} continue
        lassign [flops_between $driver $load] inOrder between
        set added [expr {$inOrder && [llength $between] > 0}]
        foreach flop $between {
            if {$flop ni $fresh} { set added 0 }
        }
        if {$added && $brokenReason($hop) ne "added"} {
            lappend failures "pass2: hop $driver to $load has reason $brokenReason($hop), the first that holds is added (only {$between}, new since pass 1, lie between)"
        } elseif {!$added && $brokenReason($hop) eq "added"} {
            lappend failures "pass2: hop $driver to $load has reason added, and no flop new since pass 1 alone lies between them"
        }
    }
    foreach key [array names brokenReason] {
        if {![dict exists $known $key]} {
            lappend failures "pass2: broken line for [lindex $key 1] to [lindex $key 2] on chain [lindex $key 0], which is no previous hop"
        }
    }

    # stats: the round's lines and the state it leaves
    set expected [state_stats]
    dict set expected change_moves [llength $DP(moved)]
    dict set expected change_hops_kept_before $keptBefore
    lappend failures {*}[compare_stats [dict merge $expected [broken_stats]]]
    lappend failures {*}[check_matching] {*}[check_change_lines]
    return $failures
}

# The checks of a pass-1 drop plan that need nothing but the two files
proc dc::check_pass1 {} {
    set failures {}
    foreach check {check_format check_matching check_balance check_hops check_stats check_change_lines} {
        lappend failures {*}[$check]
    }
    return $failures
}

# Pieces of chain ID when the added flops are assigned: the survivors that stay on it, in their
# previous order, one piece per class, fall classes first and then by first appearance. Each piece
# is {CLASS FLOPS}.
proc dc::pieces {id} {
    global DS DF
    set classes {}
    if {[info exists DS(prev,flops,$id)]} {
        foreach name $DS(prev,flops,$id) {
            if {$DF(kind,$name) ne "survivor" || $DF(chainOf,$name) ne $id} continue
            dict lappend classes $DF(classOf,$name) $name
        }
    }
    set fall {}
    set rise {}
    dict for {class names} $classes {
        if {[string match */fall $class]} { lappend fall [list $class $names] } else { lappend rise [list $class $names] }
    }
    return [concat $fall $rise]
}

# A new piece of FLOP on chain ID at each boundary between pieces that the class order allows (a
# fall piece ahead of every rise piece, a rise piece after every fall piece, the ports as ends),
# as {COST BRIDGE}: the hops into and out of the flop less the hop they replace, and the longer
# of the two
proc dc::piece_costs {flop id} {
    global DP DF
    lassign $DP(ports,$id) in out
    set pieces [pieces $id]
    set falls [llength [lsearch -all -glob -index 0 $pieces */fall]]
    set fall [string match */fall $DF(classOf,$flop)]
    set ends [list @$in]
    foreach piece $pieces { lappend ends [lindex $piece 1 0] [lindex $piece 1 end] }
    lappend ends @$out
    set result {}
    for {set k 0} {$k <= [llength $pieces]} {incr k} {
        if {$fall ? $k > $falls : $k < $falls} continue
        set before [lindex $ends [expr {2 * $k}]]
        set after [lindex $ends [expr {2 * $k + 1}]]
        set into [distance $before $flop]
        set onward [distance $flop $after]
        lappend result [list [expr {$into + $onward - [distance $before $after]}] [expr {max($into, $onward)}]]
    }
    return $result
}

# Min-cost assignment of the added flops (class changes included). The cost of a chain is the
# distance to its nearest survivor of the flop's class. A chain without one costs the cheapest new
# piece whose bridges are both within LIMITS(flop), and where no boundary allows one, its cheapest
# new piece at 1,000 um more. Returns the optimum and the plan's total, or "" when some flop has
# no chain of its group.
proc dc::assignment {limitsName} {
    global DP DF
    upvar 1 $limitsName limits
    set added [lmap line $DP(added) { lindex $line 0 }]
    if {![llength $added]} { return {0.0 0.0} }
    # survivors on each chain after the balance moves
    foreach id $DP(chains) { set on($id) {} }
    foreach name $DF(previous) {
        if {$DF(kind,$name) eq "survivor"} { lappend on($DF(chainOf,$name)) $name }
    }
    set bounds [bounds]
    set costs {}
    foreach flop $added {
        set group [group_of $DF(classOf,$flop)]
        set row {}
        foreach id $DP(chains) {
            if {[chain_group $id] ne $group} continue
            set same ""
            foreach other $on($id) {
                if {$DF(classOf,$other) ne $DF(classOf,$flop)} continue
                set d [distance $flop $other]
                if {$same eq "" || $d < $same} { set same $d }
            }
            if {$same ne ""} {
                dict set row $id $same
                continue
            }
            set allowed ""
            set any ""
            foreach entry [piece_costs $flop $id] {
                lassign $entry cost bridge
                if {$any eq "" || $cost < $any} { set any $cost }
                if {$bridge <= $limits($flop) && ($allowed eq "" || $cost < $allowed)} { set allowed $cost }
            }
            dict set row $id [expr {$allowed ne "" ? $allowed : $any + 1000.0}]
        }
        if {![dict size $row]} { return "" }
        dict set costs $flop $row
    }
    set rooms {}
    foreach id $DP(chains) {
        dict set rooms $id [expr {[dict get $bounds [chain_group $id]] - [llength $on($id)]}]
    }
    set optimum [min_cost $costs $rooms]
    set planned 0.0
    foreach flop $added {
        set id $DF(chainOf,$flop)
        if {![dict exists $costs $flop $id]} { return [list $optimum inf] }
        set planned [expr {$planned + [dict get $costs $flop $id]}]
    }
    return [list $optimum $planned]
}

# Successive shortest paths on the flops-to-chains network
proc dc::min_cost {costs rooms} {
    set flops [dict keys $costs]
    set chains [dict keys $rooms]
    set assigned {}
    set load {}
    foreach id $chains { dict set load $id 0 }
    foreach flop $flops {
        # Bellman-Ford from the new flop over the residual network
        set distance [dict create f:$flop 0.0]
        set parent {}
        for {set round 0} {$round < [llength $flops] + [llength $chains] + 2} {incr round} {
            set changed 0
            dict for {node value} $distance {
                if {[string match f:* $node]} {
                    set name [string range $node 2 end]
                    dict for {id cost} [dict get $costs $name] {
                        if {[dict exists $assigned $name] && [dict get $assigned $name] eq $id} continue
                        set next [expr {$value + $cost}]
                        if {![dict exists $distance c:$id] || $next < [dict get $distance c:$id] - 1e-9} {
                            dict set distance c:$id $next
                            dict set parent c:$id $node
                            set changed 1
                        }
                    }
                } else {
                    set id [string range $node 2 end]
                    dict for {name chain} $assigned {
                        if {$chain ne $id} continue
                        set next [expr {$value - [dict get $costs $name $id]}]
                        if {![dict exists $distance f:$name] || $next < [dict get $distance f:$name] - 1e-9} {
                            dict set distance f:$name $next
                            dict set parent f:$name $node
                            set changed 1
                        }
                    }
                }
            }
            if {!$changed} break
        }
        set best ""
        foreach id $chains {
            if {[dict get $load $id] >= [dict get $rooms $id] || ![dict exists $distance c:$id]} continue
            if {$best eq "" || [dict get $distance c:$id] < [dict get $distance c:$best]} { set best $id }
        }
        if {$best eq ""} { return inf }
        dict incr load $best
        set node c:$best
        while {$node ne "f:$flop"} {
            set back [dict get $parent $node]
            if {[string match c:* $node]} {
                dict set assigned [string range $back 2 end] [string range $node 2 end]
            }
            set node $back
        }
    }
    set total 0.0
    dict for {name id} $assigned { set total [expr {$total + [dict get $costs $name $id]}] }
    return $total
}

# The checks below read the planner tests' snapshot and plan (pc::load of tests/unit/checks.tcl)
# as well as the change figures

# Hop limit of a flop's output into LOAD's scan input (its own when no load is given), from its
# drive line
proc dc::limit_of {driver {load ""}} {
    global S N
    if {$load eq ""} { set load $driver }
    lassign $S(drive,$driver,QN) driveLoad maxCap slew maxSlew
    if {$maxCap eq "-"} { set maxCap 46.08 }
    if {$maxSlew eq "-"} { set maxSlew 320 }
    set pinCap [dict get $S(lpin,$N(master,$load),SI) cap]
    return [pc::hop_limit $driveLoad $slew $maxCap $maxSlew $pinCap]
}

# Bridges of every new piece (a piece of a class that no survivor on its chain holds): the hop
# into its first flop and the hop out of its last, each within the hop limit of its driver. A
# port end is driven by a port buffer, taken as an unloaded x1 driver.
proc dc::check_new_pieces {} {
    global P PC DF S N
    set failures {}
    foreach id $P(chains) {
        lassign $P(chain,$id) in out
        set flops [lmap elem $P(elems,$id) { expr {[dict get $elem bits] > 0 ? [dict get $elem inst] : [continue]} }]
        set held {}
        foreach flop $flops {
            if {[info exists DF(kind,$flop)] && $DF(kind,$flop) eq "survivor"} { lappend held $PC(class,$flop) }
        }
        set path [concat [list @$in] $flops [list @$out]]
        for {set k 1} {$k < [llength $path] - 1} {incr k} {
            set flop [lindex $path $k]
            set class $PC(class,$flop)
            if {$class in $held} continue
            foreach {driver load} [list [lindex $path [expr {$k - 1}]] $flop $flop [lindex $path [expr {$k + 1}]]] {
                set ends {}
                foreach end [list $driver $load] {
                    lappend ends [expr {[string index $end 0] eq "@" ? [pc::port_xy S [string range $end 1 end]] : [pc::centre S N $end]}]
                }
                if {[string index $driver 0] ne "@" && [string index $load 0] ne "@" && $PC(class,$driver) eq $PC(class,$load)} continue
                set length [pc::distance_um S {*}$ends]
                if {[string index $driver 0] eq "@"} {
                    set limit [pc::hop_limit 0.0 17.94 46.08 320 [dict get $S(lpin,$N(master,$load),SI) cap]]
                } elseif {[string index $load 0] eq "@"} {
                    set limit [limit_of $driver]
                } else {
                    set limit [limit_of $driver $load]
                }
                if {$length > $limit} {
                    lappend failures [format "pieces: chain %s has a new %s piece whose bridge %s to %s is %.1f um, past the hop limit of %.1f um" \
                        $id $class $driver $load $length $limit]
                }
            }
        }
    }
    return $failures
}
