# Planner tests of old delay cells on a measured hop (tclsh measured_keep.tcl, arguments as run.tcl)

namespace eval test {}
namespace eval keep {
    variable folder [file normalize [file join [file dirname [info script]] .. cases planner measured_keep]]
}

proc keep::snapshot {name} {
    variable folder
    return [file join $folder $name.snap]
}

proc keep::lines {path} {
    set handle [open $path]
    set result [split [string trimright [read $handle] \n] \n]
    close $handle
    return $result
}

proc keep::load {name planPath} {
    pc::load [pc::without_measured [snapshot $name]] $planPath
}

proc keep::plan {name} {
    set result [t::run_planner [snapshot $name]]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for $name (status [dict get $result status]: [dict get $result stderr])"
    }
    load $name [dict get $result plan]
}

# Checks, each returning failures that start with its name

proc keep::removed {} {
    global P
    expr {"remove scan_hold_0_1" in [lmap edit $P(edits) { join $edit " " }]}
}

proc keep::hop_slack {driver load} {
    global P
    foreach hop $P(hops) {
        if {[lindex $hop 1] eq $driver && [lindex $hop 3] eq $load} { return [lindex $hop 6] }
    }
    return ""
}

proc keep::new_hold_cells {} {
    global P
    lmap cell $P(cells) { expr {[dict get $P(cell,$cell) role] eq "hold" ? $cell : [continue]} }
}

# The measured round: h0 h1 h2 as built, the old HB1xp67 still between h0
# and h1, nothing added, and the hop line at the measured 45 ps
proc keep::check_kept {} {
    global P
    set failures {}
    set order [expr {[info exists P(elems,0)] ? [lmap elem $P(elems,0) { dict get $elem inst }] : {}}]
    if {$order ne {h0 h1 h2}} {
        lappend failures "kept: chain 0 is planned as {$order}, built as {h0 h1 h2}"
    }
    if {[removed]} {
        lappend failures "kept: scan_hold_0_1 is removed from a measured hop that meets the target with it"
    }
    set cells [pc::hop_cells h1 SI]
    if {$cells ne {scan_hold_0_1}} {
        lappend failures "kept: the hop from h0 to h1 ends with {$cells}, not the old {scan_hold_0_1}"
    }
    if {[llength [new_hold_cells]]} {
        lappend failures "kept: new delay cells {[new_hold_cells]} on hops that all measure above the target"
    }
    set slack [hop_slack h0 h1]
    if {![string is double -strict $slack] || abs($slack - 45.0) > 0.5} {
        lappend failures "kept: the hop line from h0 to h1 gives slack \"$slack\", it measured 45.0 ps with its cell"
    }
    return $failures
}

# The round without measured lines: the model's 31 ps makes the cell needless
proc keep::check_model {} {
    set failures {}
    if {![removed]} {
        lappend failures "model: scan_hold_0_1 stays on a hop that the model puts 11 ps over the target without it"
    }
    foreach load {h0 h1 h2} {
        set cells [pc::hop_cells $load SI]
        if {[llength $cells]} { lappend failures "model: the hop into $load ends with {$cells}" }
    }
    return $failures
}

# The control case must be the measured case less its measured lines, or it
# would not show that the measured figures make the difference
proc keep::check_control {} {
    set keep [lsearch -all -inline -not -glob [lines [snapshot keep]] "#*"]
    set model [lsearch -all -inline -not -glob [lines [snapshot model]] "#*"]
    set stripped [lsearch -all -inline -not -regexp $keep {^measured(_port)? }]
    if {$stripped ne $model || [llength $stripped] == [llength $keep]} {
        return [list "case: model.snap is not keep.snap without its measured lines"]
    }
    return {}
}

# Tests

# h1 measures 45 ps with the HB1xp67 (15 ps) on its hop, 30 ps bare by the
# measurement and 31 ps bare by the model, against a 20 ps target
proc test::measured_keep {} {
    keep::plan keep
    t::require [pc::check_unmeasured]
    t::require [keep::check_kept]
}

proc test::measured_keep_model {} {
    t::require [keep::check_control]
    keep::plan model
    t::require [pc::check_all]
    t::require [keep::check_model]
}

# Hand-written plans for the measured round: one right, three wrong
proc keep::reference {edits slack} {
    pc::load_snapshot [pc::without_measured [keep::snapshot keep]]
    set text [rp::build {{h0 h1 h2}} -auto 0]
    set text [rp::edit_glob $text "hop 0 h0 QN h1 SI *" [lreplace [lsearch -inline -glob [split $text \n] "hop 0 h0 QN h1 SI *"] 7 7 $slack]]
    set text [rp::edit $text "connect h1 SI h0_qn" ""]
    set at [string first "hop 0" $text]
    return [string range $text 0 [expr {$at - 1}]][join $edits \n][expr {[llength $edits] ? "\n" : ""}][string range $text $at end]
}

proc test::checker_measured_keep {} {
    set good [keep::reference {} 45.0]
    keep::load keep [rp::write [file join $t::work good.txt] $good]
    t::require [pc::check_unmeasured]
    t::require [keep::check_kept]

    set text [keep::reference {"remove scan_hold_0_1" "connect h1 SI h0_qn"} 30.0]
    keep::load keep [rp::write [file join $t::work removed.txt] $text]
    t::expect_caught kept "the old cell removed by the model's bare slack" [keep::check_kept] "*removed*"
    t::expect_caught kept "the old cell removed by the model's bare slack" [keep::check_kept] "*ends with {}*"

    keep::load keep [rp::write [file join $t::work slack.txt] [keep::reference {} 30.0]]
    t::expect_caught kept "a hop line without the kept cell's delay" [keep::check_kept] "*slack*"

    keep::load keep [rp::write [file join $t::work model.txt] $good]
    t::expect_caught model "a cell kept where the model decides" [keep::check_model] "*stays*"
    t::expect_caught model "a cell kept where the model decides" [keep::check_model] "*into h1*"

    set folder $keep::folder
    set keep::folder [file join $t::work cases]
    file mkdir $keep::folder
    file copy [file join $folder keep.snap] $keep::folder
    rp::write [file join $keep::folder model.snap] [join [keep::lines [file join $folder keep.snap]] \n]\n
    t::expect_caught case "a control case that keeps its measured lines" [keep::check_control]
    set keep::folder $folder
}

source [file join [file dirname [file normalize [info script]]] run.tcl]
