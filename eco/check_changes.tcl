source [file join [file dirname [info script]] cell_changes.tcl]

set level $::env(CHANGES_LEVEL)
set failures {}

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    lappend failures $text
  }
}

proc first {names} {
  if {[llength $names] > 5} {
    return "[join [lrange $names 0 4] { }] ..."
  }
  return [join $names { }]
}

# name -> {layer xMin yMin xMax yMax ...} of every signal pin
proc pin_shapes {block} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set pins [$bterm getName] $shapes
  }
  return $pins
}

proc pin_edge {shapes die} {
  if {![llength $shapes]} {
    return unplaced
  }
  lassign $shapes layer x0 y0 x1 y1
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}

# base and revision
read_db $::env(CHANGES_BASE)
set base [ord::get_db_block]
set revision_db [odb::dbDatabase_create]
odb::read_db $revision_db $::env(CHANGES_REVISION)
set revision [[$revision_db getChip] getBlock]
puts "eco_changes $level: base $::env(CHANGES_BASE)"
puts "eco_changes $level: revision $::env(CHANGES_REVISION)"

set before [cell_snapshot $base]
set after [cell_snapshot $revision]
set changes [compare_cells $before $after]

# standard cells
set standard [llength [standard_cells $before]]
set budget [expr {int(floor($::env(CHANGES_BUDGET_PCT) / 100.0 * $standard))}]
set changed [llength [dict get $changes changed]]
foreach kind {added removed resized moved} {
  set names [dict get $changes $kind]
  puts [format "INFO %-8s %6d %s" $kind [llength $names] [first $names]]
}
result [expr {$changed <= $budget}] [format \
  "standard cells changed (added, removed, resized or moved) %d of %d, %.2f%% against %s%% (%d cells)%s" \
  $changed $standard [expr {100.0 * $changed / $standard}] $::env(CHANGES_BUDGET_PCT) $budget \
  [expr {$changed > $budget ? " over the budget" : ""}]]

# frozen clock tree and macros
set clock [dict get $changes clock]
result [expr {![llength $clock]}] "clock cells changed: [llength $clock] [first $clock]"
set nets_before [clock_nets $base]
set nets_after [clock_nets $revision]
set rewired {}
dict for {name pins} $nets_before {
  if {![dict exists $nets_after $name] || [dict get $nets_after $name] ne $pins} {
    lappend rewired $name
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name]} {
    lappend rewired $name
  }
}
result [expr {![llength $rewired]}] "clock nets rewired: [llength $rewired] of [dict size $nets_before] [first $rewired]"
set macros [dict get $changes macros]
result [expr {![llength $macros]}] "macros changed: [llength $macros] [first $macros]"

# pins
# Only the pins that the revision moves may differ from the base, and they must lie on their edge.
set pins_before [pin_shapes $base]
set pins_after [pin_shapes $revision]
set patterns $::env(CHANGES_MOVED_PINS)
set die [$revision getDieArea]
set moved {}
set off_edge {}
set other {}
dict for {name shapes} $pins_after {
  set match 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  set changed_pin [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $shapes}]
  if {$match} {
    if {$changed_pin} {
      lappend moved $name
    }
    if {[pin_edge $shapes $die] ne $::env(CHANGES_PIN_EDGE)} {
      lappend off_edge $name
    }
  } elseif {$changed_pin} {
    lappend other $name
  }
}
dict for {name shapes} $pins_before {
  if {![dict exists $pins_after $name]} {
    lappend other $name
  }
}
if {[llength $patterns]} {
  puts "INFO pins of {$patterns} moved: [llength $moved]"
  result [expr {![llength $off_edge]}] \
    "pins of {$patterns} off the $::env(CHANGES_PIN_EDGE) edge: [llength $off_edge] [first $off_edge]"
}
result [expr {![llength $other]}] "other pins moved: [llength $other] [first $other]"

if {[llength $failures]} {
  puts "eco_changes $level: FAIL ([join $failures {; }])"
  exit 1
}
puts "eco_changes $level: PASS"
