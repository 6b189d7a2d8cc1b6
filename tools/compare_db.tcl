# Netlist and placement of a replayed database against its reference, name by name; run in
# openroad with COMPARE_REPLAYED and COMPARE_REFERENCE set (exit 0 equal, 1 different, 2 no result)

namespace eval compare_db {
  variable shown {}
  variable counts {}
}

proc compare_db::fail {message} {
  error $message {} COMPARE_DB
}

proc compare_db::setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc compare_db::load {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what database '$path' is missing or unreadable"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $what database '$path': $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$what database '$path' holds no design"
  }
  return [$chip getBlock]
}

proc compare_db::net_name {net} {
  if {$net eq "NULL"} {
    return -
  }
  return [$net getName]
}

# Instances, their pins, ports and nets of one block as dicts keyed by name
proc compare_db::collect {block} {
  set insts {}
  set pins {}
  set pin_count 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    dict set insts $name [list [[$inst getMaster] getName] \
      [list $x $y [$inst getOrient] [$inst getPlacementStatus]] [$inst isDoNotTouch]]
    set connections {}
    foreach iterm [$inst getITerms] {
      lappend connections [[$iterm getMTerm] getName] [net_name [$iterm getNet]]
      incr pin_count
    }
    dict set pins $name [lsort -stride 2 -index 0 $connections]
  }

  set ports {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend shapes [list [$bpin getPlacementStatus] [lsort $boxes]]
    }
    dict set ports [$bterm getName] [list [net_name [$bterm getNet]] [$bterm getIoType] [lsort $shapes]]
  }

  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [$net getSigType]
  }
  return [dict create block $block insts $insts pins $pins ports $ports nets $nets pin_count $pin_count]
}

proc compare_db::differ {category text} {
  variable shown
  variable counts
  variable limit
  dict incr counts $category
  if {[llength $shown] < $limit} {
    lappend shown "$category: $text"
  }
}

proc compare_db::count {category} {
  variable counts
  if {[dict exists $counts $category]} {
    return [dict get $counts $category]
  }
  return 0
}

# Pins of a net as a sorted list of {instance pin}, a top port as {@ port}
proc compare_db::net_pins {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set result {}
  foreach iterm [$net getITerms] {
    lappend result [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend result [list @ [$bterm getName]]
  }
  return [lsort $result]
}

proc compare_db::only_in {a b} {
  set result {}
  foreach key [dict keys $a] {
    if {![dict exists $b $key]} {
      lappend result $key
    }
  }
  return [lsort $result]
}

proc compare_db::compare {replayed reference} {
  # instances
  set insts_a [dict get $replayed insts]
  set insts_b [dict get $reference insts]
  foreach name [only_in $insts_a $insts_b] {
    differ "extra instance" "$name [lindex [dict get $insts_a $name] 0]"
  }
  foreach name [only_in $insts_b $insts_a] {
    differ "missing instance" "$name [lindex [dict get $insts_b $name] 0]"
  }
  set pins_a [dict get $replayed pins]
  set pins_b [dict get $reference pins]
  set renamed {}
  dict for {name record_a} $insts_a {
    if {![dict exists $insts_b $name]} {
      continue
    }
    lassign $record_a master_a place_a touch_a
    lassign [dict get $insts_b $name] master_b place_b touch_b
    if {$master_a ne $master_b} {
      differ master "$name replayed $master_a, reference $master_b"
    }
    if {$place_a ne $place_b} {
      differ placement "$name replayed ($place_a), reference ($place_b)"
    }
    if {$touch_a ne $touch_b} {
      differ dont_touch "$name replayed $touch_a, reference $touch_b"
    }

    # pins, with a fast path for the usual equal case
    set connections_a [dict get $pins_a $name]
    set connections_b [dict get $pins_b $name]
    if {$connections_a eq $connections_b} {
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $connections_a] [dict keys $connections_b]]] {
      set net_a [expr {[dict exists $connections_a $pin] ? [dict get $connections_a $pin] : "(no pin)"}]
      set net_b [expr {[dict exists $connections_b $pin] ? [dict get $connections_b $pin] : "(no pin)"}]
      if {$net_a eq $net_b} {
        continue
      }
      # A net whose pins are all the same under another name is one rename, not a pin each.
      set pair [list $net_a $net_b]
      if {[dict exists $renamed $pair]} {
        continue
      }
      if {$net_a ni {- "(no pin)"} && $net_b ni {- "(no pin)"}
          && [net_pins [dict get $replayed block] $net_a] eq [net_pins [dict get $reference block] $net_b]} {
        dict set renamed $pair 1
        differ "net name" "$net_a in the replay is $net_b in the reference, with the same pins"
        continue
      }
      differ connection "$name $pin replayed $net_a, reference $net_b"
    }
  }

  # ports
  set ports_a [dict get $replayed ports]
  set ports_b [dict get $reference ports]
  foreach name [only_in $ports_a $ports_b] {
    differ "extra port" $name
  }
  foreach name [only_in $ports_b $ports_a] {
    differ "missing port" $name
  }
  dict for {name record_a} $ports_a {
    if {![dict exists $ports_b $name]} {
      continue
    }
    lassign $record_a net_a type_a shapes_a
    lassign [dict get $ports_b $name] net_b type_b shapes_b
    if {$net_a ne $net_b && ![dict exists $renamed [list $net_a $net_b]]} {
      differ "port connection" "$name replayed $net_a, reference $net_b"
    }
    if {$type_a ne $type_b} {
      differ "port direction" "$name replayed $type_a, reference $type_b"
    }
    if {$shapes_a ne $shapes_b} {
      differ "port placement" "$name replayed ($shapes_a), reference ($shapes_b)"
    }
  }

  # nets by name, renames apart
  set nets_a [dict get $replayed nets]
  set nets_b [dict get $reference nets]
  set renamed_a [lmap pair [dict keys $renamed] {lindex $pair 0}]
  set renamed_b [lmap pair [dict keys $renamed] {lindex $pair 1}]
  foreach name [only_in $nets_a $nets_b] {
    if {$name ni $renamed_a} {
      differ "extra net" "$name ([llength [net_pins [dict get $replayed block] $name]] pins)"
    }
  }
  foreach name [only_in $nets_b $nets_a] {
    if {$name ni $renamed_b} {
      differ "missing net" "$name ([llength [net_pins [dict get $reference block] $name]] pins)"
    }
  }
  dict for {name type_a} $nets_a {
    if {[dict exists $nets_b $name] && $type_a ne [dict get $nets_b $name]} {
      differ "net type" "$name replayed $type_a, reference [dict get $nets_b $name]"
    }
  }
}

proc compare_db::describe {facts path} {
  return [format "%s (%s: %d instances, %d pins, %d ports, %d nets)" $path \
    [[dict get $facts block] getName] [dict size [dict get $facts insts]] [dict get $facts pin_count] \
    [dict size [dict get $facts ports]] [dict size [dict get $facts nets]]]
}

proc compare_db::run {} {
  variable limit
  variable shown
  variable counts
  set replayed_path [setting COMPARE_REPLAYED]
  set reference_path [setting COMPARE_REFERENCE]
  set limit [setting COMPARE_SHOW 20]
  if {![string is integer -strict $limit] || $limit < 0} {
    fail "COMPARE_SHOW must be a count, not '$limit'"
  }

  set start [clock milliseconds]
  set replayed [collect [load $replayed_path replayed]]
  set reference [collect [load $reference_path reference]]
  puts "compare_db: replayed  [describe $replayed $replayed_path]"
  puts "compare_db: reference [describe $reference $reference_path]"
  foreach facts [list $replayed $reference] path [list $replayed_path $reference_path] {
    if {[dict size [dict get $facts insts]] == 0} {
      fail "'$path' holds no instance"
    }
  }
  set name_a [[dict get $replayed block] getName]
  set name_b [[dict get $reference block] getName]
  if {$name_a ne $name_b} {
    differ design "replayed $name_a, reference $name_b"
  }
  compare $replayed $reference

  # summary
  set groups {
    instances {"extra instance" "missing instance" master placement dont_touch}
    connections {connection "net name" "extra net" "missing net" "net type"}
    ports {"extra port" "missing port" "port connection" "port direction" "port placement"}
  }
  dict for {group categories} $groups {
    puts "compare_db: $group: [join [lmap category $categories {string cat [count $category] " " $category}] {, }]"
  }
  set total [::tcl::mathop::+ 0 {*}[dict values $counts]]
  puts [format "compare_db: read and compared in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {$total == 0} {
    puts "compare_db: result: equal"
    return 0
  }
  puts "compare_db: result: $total [expr {$total == 1 ? "difference" : "differences"}]"
  puts "compare_db: the first [llength $shown]:"
  foreach line $shown {
    puts "  $line"
  }
  return 1
}

# OpenROAD sends the Tcl stderr channel to standard output, so errors go to /dev/stderr. It is
# opened for append, because opening it for write truncates a log that holds both streams.
if {[catch {compare_db::run} status options]} {
  set message $status
  if {[dict get $options -errorcode] ne "COMPARE_DB"} {
    set message "internal error: $message\n[dict get $options -errorinfo]"
  }
  puts "compare_db: result: not compared"
  if {[catch {open /dev/stderr a} channel]} {
    set channel stderr
  }
  puts $channel "compare_db: $message"
  flush $channel
  exit 2
}
exit $status
