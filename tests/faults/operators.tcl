# Fault operators of the planted-fault check; draw.tcl picks from them, run.tcl applies them.

set ::fault_operators {
    le_to_lt      {<=}                      {<}
    lt_to_le      {([^<])<([^<=])}          {\1<=\2}
    ge_to_gt      {>=}                      {>}
    gt_to_ge      {([^>-])>([^>=])}         {\1>=\2}
    eq_to_ne      {==}                      {!=}
    ne_to_eq      {!=}                      {==}
    and_to_or     {&&}                      {||}
    or_to_and     {\|\|}                    {\&\&}
    plus_to_minus {(\s)\+(\s)}              {\1-\2}
    minus_to_plus {(\s)-(\s)}               {\1+\2}
    true_to_false {\mtrue\M}                {false}
    false_to_true {\mfalse\M}               {true}
    const_inc     {\m[1-9][0-9]*\M}         {}
    const_double  {\m[0-9]+\.[0-9]+\M}      {}
    hold_to_setup {-hold\M}                 {-setup}
    setup_to_hold {-setup\M}                {-hold}
    max_to_min    {-max\M}                  {-min}
}

proc fault_applicable {line} {
    set found {}
    foreach {name pattern replacement} $::fault_operators {
        if {[regexp -- $pattern $line]} {
            lappend found $name
        }
    }
    return $found
}

# first match only; numbers are computed
proc fault_apply {line operator} {
    set pattern [lindex [dict get [fault_table] $operator] 0]
    set replacement [lindex [dict get [fault_table] $operator] 1]
    if {![regexp -indices -- $pattern $line match]} {
        return -code error "operator $operator does not apply to: $line"
    }
    lassign $match first last
    set text [string range $line $first $last]
    switch -- $operator {
        const_inc    { set new [expr {$text + 1}] }
        const_double { set new [expr {$text * 2.0}] }
        default      { regsub -- $pattern $text $replacement new }
    }
    return [string replace $line $first $last $new]
}

proc fault_table {} {
    set table {}
    foreach {name pattern replacement} $::fault_operators {
        dict set table $name [list $pattern $replacement]
    }
    return $table
}
