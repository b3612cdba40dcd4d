# Spread the ports evenly along one edge of the die, in the given order, handing them to the layers in turn.
# Each pin sits on a routing track of its layer with at least one free track beside it.
proc place_edge_pins {ports edge layers from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set pin_length 0.3

  set layer_count [llength $layers]
  for {set i 0} {$i < $layer_count} {incr i} {
    set layer_name [lindex $layers $i]
    set layer [$tech findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set grid [$block findTrackGrid $layer]
    if {$edge in {north south}} {
      set coordinates [$grid getGridX]
    } else {
      set coordinates [$grid getGridY]
    }
    set tracks {}
    foreach coordinate $coordinates {
      set position [expr {double($coordinate) / $dbu}]
      if {$position >= $from && $position <= $to} {
        lappend tracks $position
      }
    }

    set names {}
    for {set k $i} {$k < [llength $ports]} {incr k $layer_count} {
      lappend names [lindex $ports $k]
    }
    set count [llength $names]
    if {$count == 0} {
      continue
    }
    set step [expr {double([llength $tracks]) / $count}]
    if {$step < 2.0} {
      error "$count pins do not fit on $layer_name between $from and $to um of the $edge edge"
    }

    set index 0
    foreach name $names {
      set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
      switch $edge {
        north {
          set location [list $position [expr {[$die yMax] / double($dbu) - $pin_length / 2}]]
          set size [list $width $pin_length]
        }
        south {
          set location [list $position [expr {[$die yMin] / double($dbu) + $pin_length / 2}]]
          set size [list $width $pin_length]
        }
        west {
          set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $position]
          set size [list $pin_length $width]
        }
        east {
          set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $position]
          set size [list $pin_length $width]
        }
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      incr index
    }
  }
}

# Port names that match any of the patterns, buses in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Merge several ordered port lists so that each is spread over the whole edge.
proc interleave_ports {args} {
  set keyed {}
  foreach group $args {
    set count [llength $group]
    set index 0
    foreach name $group {
      lappend keyed [list [expr {($index + 0.5) / $count}] $name]
      incr index
    }
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}
