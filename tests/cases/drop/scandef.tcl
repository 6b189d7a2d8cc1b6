# SCANDEF reader and writer of the drop cases

# SCANDEF chains as {name start stop elements}, each element {inst in out bits}
proc read_scandef {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set chains {}
    set chain ""
    foreach line [split $text \n] {
        set f [dc::fields $line]
        if {[lindex $f 0] eq "-" && [llength $f] == 2} {
            set chain [list [lindex $f 1] "" "" {}]
        } elseif {[lrange $f 0 2] eq {+ START PIN}} {
            lset chain 1 [lindex $f 3]
        } elseif {[lrange $f 0 2] eq {+ STOP PIN}} {
            lset chain 2 [lindex $f 3]
            lappend chains $chain
            set chain ""
        } elseif {$chain ne "" && [lindex $f 1] eq "(" && [lindex $f 2] eq "IN"} {
            set bits 1
            regexp {\( BITS ([0-9]+) \)} $line - bits
            set elements [lindex $chain 3]
            lappend elements [list [lindex $f 0] [lindex $f 3] [lindex $f 7] $bits]
            lset chain 3 $elements
        }
    }
    return $chains
}

proc write_scandef {path design chains comment} {
    set handle [open $path w]
    puts $handle "# $comment"
    puts $handle "VERSION 5.8 ;"
    puts $handle "DIVIDERCHAR \"/\" ;"
    puts $handle "BUSBITCHARS \"\[\]\" ;"
    puts $handle "DESIGN $design ;"
    puts $handle "SCANCHAINS [llength $chains] ;"
    foreach chain $chains {
        lassign $chain name start stop elements
        puts $handle "- $name"
        puts $handle "  + START PIN $start"
        puts $handle "  + ORDERED"
        foreach element $elements {
            lassign $element inst in out bits
            set line "    $inst ( IN $in ) ( OUT $out )"
            if {$bits == 0} { append line " ( BITS 0 )" }
            puts $handle $line
        }
        puts $handle "  + STOP PIN $stop ;"
    }
    puts $handle "END SCANCHAINS"
    puts $handle "END DESIGN"
    close $handle
}
