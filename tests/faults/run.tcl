#!/usr/bin/env tclsh
# Plants each fault of table.tsv in its own copy of the project and runs the row's check there.
#
# Usage: tclsh tests/faults/run.tcl [ID ...]
# A fault is caught when its check exits non-zero. The run fails if any fault is missed or if a row's
# line is no longer found. make test also runs each check on the clean project, so a catch is not a
# check that fails anyway. make faults runs each row in a process of its own, side by side, so a
# row writes only into its own copy and its own logs.

source [file join [file dirname [info script]] operators.tcl]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [file join $root build faults]

# build step of each group; a fault that does not build leaves the table and another is drawn
set builds {
    planner     {make -s planner}
    openroad    {}
    constraints {}
    hold        {make -s planner}
}

# Nothing built is copied: build folders hold absolute paths of the project they came from, and
# a check that fails on a stale path would count as a catch.

proc read_rows {path} {
    set rows {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            puts stderr "run.tcl: bad row in table: $line"
            exit 2
        }
        lassign $fields id group file number operator check text
        lappend rows [dict create id $id group $group file $file number $number \
            operator $operator check $check text [string map {\\t \t} $text]]
    }
    close $handle
    return $rows
}

proc make_copy {row destination} {
    global root
    file delete -force $destination
    file mkdir $destination
    set files [exec git -C $root ls-files --cached --others --exclude-standard]
    foreach relative [split $files \n] {
        set source [file join $root $relative]
        if {![file isfile $source]} {
            continue
        }
        set target [file join $destination $relative]
        file mkdir [file dirname $target]
        file copy $source $target
    }
    file mkdir [file join $destination build]
}

# nearest line with the recorded text
proc plant {row destination} {
    set path [file join $destination [dict get $row file]]
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set best -1
    set index 0
    foreach line $lines {
        if {$line eq [dict get $row text]} {
            if {$best < 0 || abs($index + 1 - [dict get $row number]) < abs($best + 1 - [dict get $row number])} {
                set best $index
            }
        }
        incr index
    }
    if {$best < 0} {
        return -code error "line not found in [dict get $row file]: [dict get $row text]"
    }
    set changed [fault_apply [lindex $lines $best] [dict get $row operator]]
    set lines [lreplace $lines $best $best $changed]
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
    return $changed
}

# A check that hangs under a fault is stopped after 30 minutes, which counts as a catch.
proc run_check {row destination log} {
    set status [catch {exec timeout 1800 sh -c "cd '$destination' && [dict get $row check]" >& $log}]
    return $status
}

set rows [read_rows [file join $root tests faults table.tsv]]
if {[llength $argv] > 0} {
    set rows [lmap row $rows {expr {[dict get $row id] in $argv ? $row : [continue]}}]
}
if {[llength $rows] == 0} {
    puts stderr "run.tcl: no fault rows to run"
    exit 2
}

file mkdir $work
set caught 0
set missed 0
foreach row $rows {
    set id [dict get $row id]
    set destination [file join $work $id]
    make_copy $row $destination
    if {[catch {plant $row $destination} changed]} {
        puts "$id ERROR $changed"
        incr missed
        continue
    }
    set build [dict get $builds [dict get $row group]]
    if {$build ne "" && [catch {exec sh -c "cd '$destination' && $build" >& [file join $work $id.build.log]}]} {
        puts "$id DOES NOT BUILD ([dict get $row group], [dict get $row operator]): $changed"
        incr missed
        continue
    }
    set failed [run_check $row $destination [file join $work $id.log]]
    if {$failed} {
        puts "$id caught ([dict get $row group], [dict get $row operator]): $changed"
        incr caught
    } else {
        puts "$id MISSED ([dict get $row group], [dict get $row operator]): $changed"
        incr missed
    }
}
puts "$caught passed, $missed failed"
exit [expr {$missed > 0}]
