# Liberty reader for the facts that OpenSTA's Tcl does not give

namespace eval ::alnasl::liberty {
  variable libraries {}
  variable cells {}
  variable raw
  array set raw {}
}

proc ::alnasl::liberty::read_text {path} {
  set file [open $path rb]
  set data [read $file]
  close $file
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return [encoding convertfrom utf-8 $data]
}

proc ::alnasl::liberty::unquote {value} {
  set value [string trim $value]
  if {[string index $value 0] eq "\"" && [string index $value end] eq "\""} {
    set value [string range $value 1 end-1]
  }
  return [string trim $value]
}

# Statements end at a semicolon or at the end of a line, since some
# libraries leave the semicolon out
proc ::alnasl::liberty::tokens {text} {
  return [lsearch -all -inline -not -regexp [regexp -all -inline {[{}]|[^{};\n]+} $text] {^\s*$}]
}

# Splits "name : value" and "name (args)" statements
proc ::alnasl::liberty::statement {text} {
  set text [string trim $text]
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*)$} $text -> name value]} {
    return [list attr $name [unquote $value]]
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)$} $text -> name value]} {
    return [list complex $name [string trim $value]]
  }
  return [list other $text ""]
}

proc ::alnasl::liberty::unit_scale {text kind} {
  set text [string trim [string tolower [string map {"\"" ""} $text]]]
  if {$kind eq "time"} {
    if {![regexp {^([0-9.eE+-]*)\s*(ps|ns|us|s)$} $text -> number unit]} {
      return 1.0
    }
    if {$number eq ""} {
      set number 1
    }
    return [expr {$number * [dict get {ps 1.0 ns 1000.0 us 1e6 s 1e12} $unit]}]
  }
  # capacitive_load_unit (1,ff)
  set parts [split [string map {( "" ) "" " " ""} $text] ,]
  lassign $parts number unit
  return [expr {$number * [dict get {ff 1.0 pf 1000.0 nf 1e6} $unit]}]
}

# Reads a Liberty file and keeps, per cell, its area, pins with their
# attributes, sequential groups and clock gate role. Tables are dropped here
# and read again only for the cells that need delays.
proc ::alnasl::liberty::load {path} {
  variable libraries
  variable cells
  if {[dict exists $libraries $path]} {
    return
  }
  set text [read_text $path]

  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\r?\n} $text " " text
  regsub -all {(values|index_[123])\s*\([^)]*\)\s*;?} $text "" text
  regsub -all {(internal_power|timing)\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}} $text "" text

  set library [dict create path $path time 1.0 cap 1.0 default_max_transition "" \
                 templates {} cells {}]
  set stack {}
  set header ""
  set tokens [tokens $text]
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "\{"} {
      lassign [statement $header] kind name value
      lappend stack [list $name $value]
      set header ""
      set depth [llength $stack]
      if {$depth == 2 && $name eq "cell"} {
        set cell [unquote $value]
        set facts [dict create area "" pins {} seq {} clock_gate ""]
      } elseif {$depth == 3 && [info exists cell] && $name in {pin bus}} {
        set pin [unquote $value]
        set pin_facts [dict create]
      } elseif {$depth == 3 && [info exists cell] && $name in {ff latch}} {
        set seq [dict create kind $name state [string trim [lindex [split $value ,] 0] " \""]]
      }
      continue
    }
    if {$token eq "\}"} {
      set depth [llength $stack]
      lassign [lindex $stack end] name value
      if {$depth == 2 && $name eq "cell" && [info exists cell]} {
        dict set cells $cell $facts
        dict lappend library cells $cell
        unset cell
      } elseif {$depth == 3 && [info exists pin]} {
        if {$name in {pin bus}} {
          dict set facts pins $pin $pin_facts
          unset pin
        }
      } elseif {$depth == 3 && [info exists seq] && $name in {ff latch}} {
        dict lappend facts seq $seq
        unset seq
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    set next [lindex $tokens [expr {$i + 1}]]
    if {$next eq "\{"} {
      set header $token
      continue
    }
    lassign [statement $token] kind name value
    set depth [llength $stack]
    if {$depth == 1} {
      switch -- $name {
        time_unit { dict set library time [unit_scale $value time] }
        capacitive_load_unit { dict set library cap [unit_scale $value cap] }
        default_max_transition { dict set library default_max_transition $value }
      }
    } elseif {$depth == 2 && [info exists cell]} {
      switch -- $name {
        area { dict set facts area $value }
        clock_gating_integrated_cell { dict set facts clock_gate $value }
      }
    } elseif {$depth == 3 && [info exists pin]} {
      if {$name in {direction function capacitance max_capacitance max_transition
                    max_fanout clock clock_gate_clock_pin clock_gate_enable_pin
                    clock_gate_test_pin clock_gate_out_pin}} {
        dict set pin_facts $name $value
      }
    } elseif {$depth == 3 && [info exists seq]} {
      if {$name in {clocked_on next_state clear preset enable data_in}} {
        dict set seq $name $value
      }
    }
  }
  dict set libraries $path $library
}

# Raw text only, for the tables of another corner
proc ::alnasl::liberty::load_raw {path} {
  variable raw
  if {![info exists raw($path)]} {
    set raw($path) [read_text $path]
  }
}

proc ::alnasl::liberty::file_has_cell {path name} {
  variable raw
  load_raw $path
  return [regexp "\n\\s*cell\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $name]\"?\\s*\\)" $raw($path)]
}

proc ::alnasl::liberty::has_cell {name} {
  variable cells
  return [dict exists $cells $name]
}

proc ::alnasl::liberty::cell {name} {
  variable cells
  return [dict get $cells $name]
}

proc ::alnasl::liberty::cell_names {} {
  variable cells
  return [dict keys $cells]
}

proc ::alnasl::liberty::library_of {name} {
  variable libraries
  dict for {path library} $libraries {
    if {$name in [dict get $library cells]} {
      return $library
    }
  }
  return ""
}

proc ::alnasl::liberty::pin {cell pin} {
  set facts [cell $cell]
  if {[dict exists $facts pins $pin]} {
    return [dict get $facts pins $pin]
  }
  if {[regexp {^(.*)\[[0-9]+\]$} $pin -> bus] && [dict exists $facts pins $bus]} {
    return [dict get $facts pins $bus]
  }
  return {}
}

proc ::alnasl::liberty::pins_with {cell key} {
  set result {}
  dict for {pin facts} [dict get [cell $cell] pins] {
    if {[dict exists $facts $key] && [dict get $facts $key] eq "true"} {
      lappend result $pin
    }
  }
  return $result
}

proc ::alnasl::liberty::inputs {cell} {
  set result {}
  dict for {pin facts} [dict get [cell $cell] pins] {
    if {[dict exists $facts direction] && [dict get $facts direction] eq "input"} {
      lappend result $pin
    }
  }
  return $result
}

proc ::alnasl::liberty::outputs {cell} {
  set result {}
  dict for {pin facts} [dict get [cell $cell] pins] {
    if {[dict exists $facts direction] && [dict get $facts direction] eq "output"} {
      lappend result $pin
    }
  }
  return $result
}

proc ::alnasl::liberty::kind {cell} {
  set facts [cell $cell]
  if {[dict get $facts clock_gate] ne ""} {
    return clock_gate
  }
  foreach seq [dict get $facts seq] {
    return [dict get $seq kind]
  }
  set inputs [inputs $cell]
  set outputs [outputs $cell]
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set input [lindex $inputs 0]
    set output_facts [pin $cell [lindex $outputs 0]]
    if {[dict exists $output_facts function]} {
      set function [string map {" " ""} [dict get $output_facts function]]
      if {$function eq $input || $function eq "($input)"} {
        return buffer
      }
      if {$function in [list "!$input" "($input)'" "$input'" "!($input)"]} {
        return inverter
      }
    }
  }
  return logic
}

proc ::alnasl::liberty::seq_group {cell} {
  foreach seq [dict get [cell $cell] seq] {
    return $seq
  }
  return {}
}

# Pins named in an expression such as "!CLK" or "(CLK * EN)"
proc ::alnasl::liberty::expression_pins {expression} {
  return [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*} $expression]]
}

# Timing tables of one cell, read from the raw text
proc ::alnasl::liberty::cell_tables {path name} {
  variable raw
  load_raw $path
  set text $raw($path)
  if {![regexp -indices "\n\\s*cell\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $name]\"?\\s*\\)" \
          $text start]} {
    return {}
  }
  set from [lindex $start 1]
  if {[regexp -indices -start $from "\n\\s*cell\\s*\\(" $text stop]} {
    set chunk [string range $text $from [lindex $stop 0]]
  } else {
    set chunk [string range $text $from end]
  }
  regsub -all {\\\r?\n} $chunk " " chunk
  regsub -all {/\*.*?\*/} $chunk "" chunk

  set tables {}
  set stack {}
  set header ""
  set tokens [tokens $chunk]
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "\{"} {
      lassign [statement $header] kind group_name value
      lappend stack [list $group_name $value]
      if {$group_name eq "pin"} {
        set pin [unquote $value]
      } elseif {$group_name eq "timing"} {
        set arc [dict create related_pin "" tables {}]
      } elseif {$group_name in {cell_rise cell_fall} && [info exists arc]} {
        set table [dict create template [unquote $value] index_1 "" index_2 "" values ""]
      }
      set header ""
      continue
    }
    if {$token eq "\}"} {
      lassign [lindex $stack end] group_name value
      if {$group_name in {cell_rise cell_fall} && [info exists table]} {
        dict set arc tables $group_name $table
        unset table
      } elseif {$group_name eq "timing" && [info exists arc]} {
        lappend tables [list $pin [dict get $arc related_pin] [dict get $arc tables]]
        unset arc
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[lindex $tokens [expr {$i + 1}]] eq "\{"} {
      set header $token
      continue
    }
    lassign [statement $token] kind attr value
    if {[info exists table] && $attr in {index_1 index_2 values}} {
      set numbers [regexp -all -inline {[-+0-9.eE]+} [string map {\" " " , " "} $value]]
      dict set table $attr $numbers
    } elseif {[info exists arc] && ![info exists table] && $attr eq "related_pin"} {
      dict set arc related_pin $value
    }
  }
  return $tables
}

proc ::alnasl::liberty::template_indices {path template} {
  variable raw
  load_raw $path
  set text $raw($path)
  set pattern "lu_table_template\\s*\\(\\s*\"?$template\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}"
  if {![regexp $pattern $text -> body]} {
    return {}
  }
  regsub -all {\\\r?\n} $body " " body
  set result {}
  foreach key {variable_1 variable_2 index_1 index_2} {
    if {[regexp "$key\\s*(:|\\()\\s*(\[^;\]*);" $body -> sep value]} {
      if {$sep eq "("} {
        set value [regexp -all -inline {[-+0-9.eE]+} [string map {\" " " , " "} $value]]
      } else {
        set value [string trim $value " \")"]
      }
      dict set result $key $value
    }
  }
  return $result
}

proc ::alnasl::liberty::interpolate1 {axis x} {
  set n [llength $axis]
  if {$n == 1} {
    return [list 0 0 0.0]
  }
  set i 0
  while {$i < $n - 2 && $x > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set t [expr {($x - $x0) / double($x1 - $x0)}]
  return [list $i [expr {$i + 1}] $t]
}

# Table value at an input slew and a load, in library units
proc ::alnasl::liberty::lookup {path table slew load} {
  set indices [template_indices $path [dict get $table template]]
  set index_1 [dict get $table index_1]
  set index_2 [dict get $table index_2]
  if {$index_1 eq "" && [dict exists $indices index_1]} {
    set index_1 [dict get $indices index_1]
  }
  if {$index_2 eq "" && [dict exists $indices index_2]} {
    set index_2 [dict get $indices index_2]
  }
  set first slew
  if {[dict exists $indices variable_1]
      && [string match *capacitance* [dict get $indices variable_1]]} {
    set first load
  }
  set x [expr {$first eq "slew" ? $slew : $load}]
  set y [expr {$first eq "slew" ? $load : $slew}]
  set values [dict get $table values]
  set columns [expr {max(1, [llength $index_2])}]
  lassign [interpolate1 $index_1 $x] i0 i1 tx
  if {[llength $index_2] > 0} {
    lassign [interpolate1 $index_2 $y] j0 j1 ty
  } else {
    lassign {0 0 0.0} j0 j1 ty
  }
  set v00 [lindex $values [expr {$i0 * $columns + $j0}]]
  set v01 [lindex $values [expr {$i0 * $columns + $j1}]]
  set v10 [lindex $values [expr {$i1 * $columns + $j0}]]
  set v11 [lindex $values [expr {$i1 * $columns + $j1}]]
  return [expr {(1 - $tx) * ((1 - $ty) * $v00 + $ty * $v01) + $tx * ((1 - $ty) * $v10 + $ty * $v11)}]
}

# Time and capacitance scale of a file, to ps and fF
proc ::alnasl::liberty::units {path} {
  variable libraries
  variable raw
  if {[dict exists $libraries $path]} {
    set library [dict get $libraries $path]
    return [list [dict get $library time] [dict get $library cap]]
  }
  load_raw $path
  set time 1.0
  set cap 1.0
  if {[regexp {time_unit\s*:\s*([^;\n]*)} $raw($path) -> value]} {
    set time [unit_scale $value time]
  }
  if {[regexp {capacitive_load_unit\s*\(([^)]*)\)} $raw($path) -> value]} {
    set cap [unit_scale $value cap]
  }
  return [list $time $cap]
}

# Mean of rise and fall delay of a single-input cell, in ps, at a slew in
# ps and a load in fF
proc ::alnasl::liberty::cell_delay {path name slew load} {
  lassign [units $path] time cap
  set total 0.0
  set count 0
  foreach arc [cell_tables $path $name] {
    lassign $arc pin related tables
    dict for {kind table} $tables {
      set value [lookup $path $table [expr {$slew / $time}] [expr {$load / $cap}]]
      set total [expr {$total + $value * $time}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc ::alnasl::liberty::forget_raw {} {
  variable raw
  array unset raw
}
