# SCANDEF writer

proc ::alnasl::write_scandef {path design chains} {
  set out [open $path w]
  puts $out "# written by alnasl-scan $::alnasl::version"
  puts $out "VERSION 5.8 ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DESIGN $design ;"
  set written [lmap chain $chains {
    expr {[llength [lindex $chain 3]] > 0 ? $chain : [continue]}
  }]
  puts $out "SCANCHAINS [llength $written] ;"
  foreach chain $written {
    lassign $chain index scan_in scan_out elements
    puts $out "- chain_$index"
    puts $out "  + START PIN $scan_in"
    puts $out "  + ORDERED"
    foreach element $elements {
      lassign $element inst in_pin out_pin bits
      set line "    $inst ( IN $in_pin ) ( OUT $out_pin )"
      if {$bits == 0} {
        append line " ( BITS 0 )"
      }
      puts $out $line
    }
    puts $out "  + STOP PIN $scan_out ;"
  }
  puts $out "END SCANCHAINS"
  puts $out "END DESIGN"
  close $out
}

# Previous chains of a netlist drop, as {scan_in scan_out flops} in file
# order. Elements of BITS 0 are the tool's lockup latches, which are planned
# afresh, so they are dropped here.
proc ::alnasl::read_previous {path} {
  if {![file readable $path] || ![file isfile $path]} {
    error "alnasl-scan: previous chains unreadable: $path: cannot read the file"
  }
  set file [open $path]
  set text [read $file]
  close $file

  # Tokens with their line numbers
  set tokens {}
  set number 0
  foreach line [split $text \n] {
    incr number
    regsub {#.*$} $line "" line
    foreach token [regexp -all -inline {\S+} $line] {
      lappend tokens [list $token $number]
    }
  }
  set last [expr {[llength $tokens] > 0 ? [lindex $tokens end 1] : 1}]
  set reader [dict create path $path tokens $tokens at 0 last $last]

  set header {}
  set chains {}
  set seen_chains 0
  while 1 {
    lassign [previous_token reader "VERSION, DIVIDERCHAR, BUSBITCHARS, DESIGN or SCANCHAINS"] \
      token line
    switch -- $token {
      VERSION - DIVIDERCHAR - BUSBITCHARS - DESIGN {
        if {[dict exists $header $token]} {
          previous_fail $path $line "a second $token statement"
        }
        lassign [previous_token reader "a value after $token"] value
        dict set header $token $value
        previous_expect reader ";"
        switch -- $token {
          VERSION {
            if {$value ne "5.8"} {
              previous_fail $path $line "VERSION $value is not 5.8"
            }
          }
          DIVIDERCHAR {
            if {![regexp {^"[^"]"$} $value]} {
              previous_fail $path $line "DIVIDERCHAR $value is not one quoted character"
            }
          }
          BUSBITCHARS {
            if {![regexp {^"[^"]{2}"$} $value]} {
              previous_fail $path $line "BUSBITCHARS $value is not two quoted characters"
            }
          }
        }
      }
      SCANCHAINS {
        if {$seen_chains} {
          previous_fail $path $line "a second SCANCHAINS section"
        }
        set seen_chains 1
        lassign [previous_token reader "the chain count of SCANCHAINS"] declared
        if {![string is integer -strict $declared] || $declared < 0} {
          previous_fail $path $line "chain count $declared is not a number"
        }
        previous_expect reader ";"
        set chains [previous_chains reader]
        if {[llength $chains] != $declared} {
          previous_fail $path $line "SCANCHAINS $declared but [llength $chains] chains follow"
        }
      }
      END {
        lassign [previous_token reader "DESIGN after END"] word
        if {$word ne "DESIGN"} {
          previous_fail $path $line "END $word where END DESIGN was expected"
        }
        if {!$seen_chains} {
          previous_fail $path $line "no SCANCHAINS section"
        }
        break
      }
      default {
        previous_fail $path $line "unexpected $token"
      }
    }
  }
  if {[dict get $reader at] < [llength [dict get $reader tokens]]} {
    lassign [lindex [dict get $reader tokens] [dict get $reader at]] token line
    previous_fail $path $line "$token after END DESIGN"
  }

  # A flop on two chains, or twice on one, is no chain order
  set owners {}
  set result {}
  foreach chain $chains {
    lassign $chain name scan_in scan_out elements
    set flops {}
    foreach element $elements {
      lassign $element inst bits line
      if {[dict exists $owners $inst]} {
        previous_fail $path $line "$inst is listed twice (also on [dict get $owners $inst])"
      }
      dict set owners $inst $name
      if {$bits == 1} {
        lappend flops $inst
      }
    }
    lappend result [list $scan_in $scan_out $flops]
  }
  return $result
}

proc ::alnasl::previous_fail {path line message} {
  error "alnasl-scan: previous chains unreadable: $path line $line: $message"
}

proc ::alnasl::previous_token {reader_name what} {
  upvar 1 $reader_name reader
  set at [dict get $reader at]
  if {$at >= [llength [dict get $reader tokens]]} {
    previous_fail [dict get $reader path] [dict get $reader last] "the file ends where $what was expected"
  }
  dict set reader at [expr {$at + 1}]
  return [lindex [dict get $reader tokens] $at]
}

proc ::alnasl::previous_peek {reader} {
  return [lindex [dict get $reader tokens] [dict get $reader at] 0]
}

proc ::alnasl::previous_expect {reader_name word} {
  upvar 1 $reader_name reader
  lassign [previous_token reader "\"$word\""] token line
  if {$token ne $word} {
    previous_fail [dict get $reader path] $line "\"$token\" where \"$word\" was expected"
  }
}

# Chains up to END SCANCHAINS, each as {name scan_in scan_out elements}
# with the elements as {inst bits line}
proc ::alnasl::previous_chains {reader_name} {
  upvar 1 $reader_name reader
  set path [dict get $reader path]
  set chains {}
  set names {}
  while 1 {
    lassign [previous_token reader "a chain or END SCANCHAINS"] token line
    if {$token eq "END"} {
      previous_expect reader SCANCHAINS
      return $chains
    }
    if {$token ne "-"} {
      previous_fail $path $line "\"$token\" where a chain (\"- NAME\") was expected"
    }
    lassign [previous_token reader "a chain name"] name line
    if {$name in {+ ;}} {
      previous_fail $path $line "chain without a name"
    }
    if {[dict exists $names $name]} {
      previous_fail $path $line "chain name $name is used twice"
    }
    dict set names $name 1
    set parts {}
    while 1 {
      lassign [previous_token reader "\"+\" or \";\" in chain $name"] token line
      if {$token eq ";"} {
        break
      }
      if {$token ne "+"} {
        previous_fail $path $line "\"$token\" where \"+\" or \";\" was expected in chain $name"
      }
      lassign [previous_token reader "START, ORDERED or STOP"] keyword line
      if {$keyword ni {START ORDERED STOP}} {
        previous_fail $path $line "chain $name: $keyword is not START, ORDERED or STOP"
      }
      if {[dict exists $parts $keyword]} {
        previous_fail $path $line "chain $name: a second $keyword"
      }
      if {$keyword eq "ORDERED"} {
        dict set parts ORDERED [previous_elements reader $name]
      } else {
        lassign [previous_token reader "PIN after $keyword"] word line
        if {$word ne "PIN"} {
          previous_fail $path $line "chain $name: $keyword $word is not a port (START PIN or STOP PIN)"
        }
        lassign [previous_token reader "a port after $keyword PIN"] port line
        if {$port in {+ ;}} {
          previous_fail $path $line "chain $name: $keyword PIN names no port"
        }
        dict set parts $keyword $port
      }
    }
    foreach keyword {START STOP ORDERED} {
      if {![dict exists $parts $keyword]} {
        previous_fail $path $line "chain $name has no $keyword"
      }
    }
    lappend chains [list $name [dict get $parts START] [dict get $parts STOP] \
                      [dict get $parts ORDERED]]
  }
}

# Elements of ORDERED: NAME ( IN PIN ) ( OUT PIN ) and an optional ( BITS 0|1 )
proc ::alnasl::previous_elements {reader_name chain} {
  upvar 1 $reader_name reader
  set path [dict get $reader path]
  set elements {}
  while {[previous_peek $reader] ni {+ ; ""}} {
    lassign [previous_token reader "an element"] inst line
    if {$inst in {( )}} {
      previous_fail $path $line "chain $chain: \"$inst\" where an instance was expected"
    }
    set fields {}
    while {[previous_peek $reader] eq "("} {
      previous_token reader "("
      lassign [previous_token reader "IN, OUT or BITS"] key key_line
      if {$key ni {IN OUT BITS}} {
        previous_fail $path $key_line "chain $chain: $inst: $key is not IN, OUT or BITS"
      }
      if {[dict exists $fields $key]} {
        previous_fail $path $key_line "chain $chain: $inst: a second $key"
      }
      lassign [previous_token reader "a value after $key"] value value_line
      if {$value in {( ) + ;}} {
        previous_fail $path $value_line "chain $chain: $inst: $key has no value"
      }
      previous_expect reader ")"
      dict set fields $key $value
    }
    foreach key {IN OUT} {
      if {![dict exists $fields $key]} {
        previous_fail $path $line "chain $chain: $inst has no ( $key PIN )"
      }
    }
    set bits 1
    if {[dict exists $fields BITS]} {
      set bits [dict get $fields BITS]
      if {$bits ni {0 1}} {
        previous_fail $path $line "chain $chain: $inst: BITS $bits is not 0 or 1"
      }
    }
    lappend elements [list $inst $bits $line]
  }
  if {[llength $elements] == 0} {
    lassign [lindex [dict get $reader tokens] [dict get $reader at]] token line
    if {$line eq ""} {
      set line [dict get $reader last]
    }
    previous_fail $path $line "chain $chain: ORDERED lists no element"
  }
  return $elements
}
