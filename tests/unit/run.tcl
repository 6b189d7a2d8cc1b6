# Runs one planner test: tclsh run.tcl -planner PATH -work DIR TEST
# (tclsh run.tcl -list prints the tests)

set here [file dirname [file normalize [info script]]]
foreach file {plancheck.tcl checks.tcl gensnap.tcl refplan.tcl cases.tcl} {
    source [file join $here $file]
}

namespace eval t {
    variable failures {}
    variable planner ""
    variable work ""
    variable runs 0
    variable cases [file normalize [file join $::here .. cases planner]]
}

proc t::fail {message} {
    variable failures
    lappend failures $message
}

# Adds the failures of a check to the test's own
proc t::require {failureList} {
    foreach failure $failureList { fail $failure }
}

# Passes when the check reports a failure of the named kind; used on
# deliberately wrong plans, so that every check is seen to fail once
proc t::expect_caught {kind what failureList {pattern *}} {
    foreach failure $failureList {
        if {[string match "$kind:*" $failure] && [string match $pattern $failure]} {
            puts "caught as expected ($what): $failure"
            return
        }
    }
    fail "the $kind check did not catch $what (it reported: [expr {[llength $failureList] ? [join $failureList {; }] : {nothing}}])"
}

proc t::snapshot {name} {
    variable cases
    variable work
    set path [file join $cases $name.snap]
    if {[file exists $path]} { return $path }
    # large cases are generated here rather than committed
    set path [file join $work $name.snap]
    if {![file exists $path]} {
        gs::large_$name
        gs::write $path
    }
    return $path
}

# Runs the planner; returns a dict of status, stderr, plan path and whether
# the plan or its temporary file exist afterwards
proc t::run_planner {snapPath {planner ""}} {
    variable work
    variable runs
    if {$planner eq ""} { set planner $t::planner }
    incr runs
    set plan [file join $work plan_$runs.txt]
    file delete -force $plan $plan.tmp
    if {$planner eq "" || ![file executable [lindex $planner 0]]} {
        error "no planner binary at \"$planner\""
    }
    set status 0
    set start [clock milliseconds]
    if {[catch {exec {*}$planner $snapPath $plan 2> [file join $work stderr_$runs.txt]} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } else {
            set status "$code"
        }
    }
    set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]
    set handle [open [file join $work stderr_$runs.txt]]
    set stderr [string trimright [read $handle] \n]
    close $handle
    puts "planner: [file tail $snapPath] -> [file tail $plan], status $status, $elapsed s"
    if {$stderr ne ""} { puts "planner stderr: $stderr" }
    return [dict create status $status stderr $stderr plan $plan \
        written [file exists $plan] temporary [file exists $plan.tmp] seconds $elapsed]
}

# Runs the planner and loads the snapshot and the plan for the checks
proc t::plan {name} {
    set snapPath [snapshot $name]
    set result [run_planner $snapPath]
    if {[dict get $result status] != 0 || ![dict get $result written]} {
        error "the planner did not write a plan for $name (status [dict get $result status]: [dict get $result stderr])"
    }
    pc::load $snapPath [dict get $result plan]
    return [dict get $result plan]
}

# Loads a plan text made here against a case's snapshot
proc t::load_text {name text {tag plan}} {
    variable work
    set path [rp::write [file join $work $name.$tag.txt] $text]
    pc::load [snapshot $name] $path
    return $path
}

# Reference plan text for a case: chains as lists of flops
proc t::reference {name chains args} {
    pc::load_snapshot [snapshot $name]
    return [rp::build $chains {*}$args]
}

proc t::main {arguments} {
    variable planner
    variable work
    variable failures
    if {$arguments eq "-list"} {
        foreach name [lsort [info procs ::test::*]] { puts [namespace tail $name] }
        return 0
    }
    set test ""
    while {[llength $arguments]} {
        set arguments [lassign $arguments option]
        switch -- $option {
            -planner { set arguments [lassign $arguments planner] }
            -work { set arguments [lassign $arguments work] }
            default { set test $option }
        }
    }
    if {$test eq "" || $work eq "" || [info procs ::test::$test] eq ""} {
        puts stderr "usage: tclsh run.tcl -planner PATH -work DIR TEST, or -list"
        return 2
    }
    set work [file join $work $test]
    file delete -force $work
    file mkdir $work
    if {[catch {::test::$test} message]} {
        fail "test stopped: $message"
        puts stderr $::errorInfo
    }
    foreach failure $failures { puts "FAIL $failure" }
    if {[llength $failures]} {
        puts "$test: [llength $failures] failures"
        return 1
    }
    puts "$test: passed"
    return 0
}

exit [t::main $argv]
