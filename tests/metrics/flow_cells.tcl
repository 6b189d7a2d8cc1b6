# Added cells whose loads are SI pins of scan flops or other such cells, by pin name alone

# FLOW_START and FLOW_FINAL name the databases, FLOW_OUT the list written. The rule is the
# metrics' own, written again without Liberty to compare against it.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOW_START)
set start_names {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}

proc only_si {inst} {
  global start_names memo
  set name [$inst getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set memo($name) 0
  set loads 0
  set result 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set result 0
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      incr loads
      set load_inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SI" && [string match SDF* [[$load_inst getMaster] getName]]} continue
      if {![dict exists $start_names [$load_inst getName]] && [only_si $load_inst]} continue
      set result 0
    }
  }
  set memo($name) [expr {$loads > 0 && $result}]
  return $memo($name)
}

read_db $::env(FLOW_FINAL)
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $start_names [$inst getName]] || [string match scan_* [$inst getName]]} continue
  if {[only_si $inst]} {
    lappend found [$inst getName]
  }
}
set out [open $::env(FLOW_OUT) w]
puts $out [join [lsort $found] \n]
close $out
