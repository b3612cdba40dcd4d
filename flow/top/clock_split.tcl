# Sparse sinks of the top's tree
# The tree builder hangs a register that has no neighbour within its cluster diameter straight on the
# tree net above it, and its net repair then strings repeaters along that net. In run 26 four free
# registers of the south-west corner sat on such nets, 134 um of half-perimeter each, at 233 ps of slew
# at SS on placement estimates and 209 ps at TT once routed, against the 60 ps limit. Every clock net
# whose clock gate or register pins exceed CLOCK_SPLIT_SLEW at SS on placement estimates gets its sinks
# split into clusters of at most CLOCK_SPLIT_SIZE pins within CLOCK_SPLIT_DIAMETER, each behind a leaf
# buffer at its middle. The trunk balance that follows aligns the branches again.

proc clock_split_slow_nets {{limit {}}} {
  if {$limit eq {}} {
    set limit $::env(CLOCK_SPLIT_SLEW)
  }
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
    if {$slew ne "" && $slew > $limit} {
      dict set slow [[$iterm getNet] getName] 1
    }
  }
  return [dict keys $slow]
}

# With registers_only, the net's clock gate and register pins alone are split off, and the buffers and the
# tree below them stay on the net, so that only those sinks change their latency.
proc clock_split_net {net master {registers_only 0}} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set reach [expr {$::env(CLOCK_SPLIT_DIAMETER) * $units}]
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set io [$iterm getIoType]
    if {$io eq "OUTPUT"} {
      set driver [[$iterm getInst] getLocation]
    } elseif {$io eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      if {$registers_only && ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq {} || [llength $sinks] < ($registers_only ? 1 : 2)} {
    return 0
  }
  lassign $driver driver_x driver_y
  set sinks [lsort -integer -decreasing -command [list apply {{x y a b} {
    expr {(abs([lindex $a 1] - $x) + abs([lindex $a 2] - $y)) - (abs([lindex $b 1] - $x) + abs([lindex $b 2] - $y))}
  }} $driver_x $driver_y] $sinks]
  set clusters {}
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] seed seed_x seed_y
    set near {}
    set rest {}
    foreach sink $sinks {
      lassign $sink iterm x y
      set distance [expr {max(abs($x - $seed_x), abs($y - $seed_y))}]
      if {2 * $distance <= $reach} {
        lappend near [list $distance $sink]
      } else {
        lappend rest $sink
      }
    }
    set near [lsort -integer -index 0 $near]
    foreach entry [lrange $near $::env(CLOCK_SPLIT_SIZE) end] {
      lappend rest [lindex $entry 1]
    }
    lappend clusters [lmap entry [lrange $near 0 [expr {$::env(CLOCK_SPLIT_SIZE) - 1}]] {lindex $entry 1}]
    set sinks [lsort -integer -decreasing -command [list apply {{x y a b} {
      expr {(abs([lindex $a 1] - $x) + abs([lindex $a 2] - $y)) - (abs([lindex $b 1] - $x) + abs([lindex $b 2] - $y))}
    }} $driver_x $driver_y] $rest]
  }
  # One cluster takes a buffer only where its middle lies beyond the diameter from the driver.
  if {[llength $clusters] == 1 && !$registers_only} {
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $clusters 0] {
      incr sum_x [expr {[lindex $sink 1] - $driver_x}]
      incr sum_y [expr {[lindex $sink 2] - $driver_y}]
    }
    set count [llength [lindex $clusters 0]]
    if {abs($sum_x) + abs($sum_y) <= $reach * $count} {
      return 0
    }
  }
  set count 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    while {[$block findInst "clkbuf_split_$::clock_split_index"] ne "NULL"} {
      incr ::clock_split_index
    }
    set index $::clock_split_index
    set name "[$net getName]_split$index"
    set buffer [odb::dbInst_create $block $master "clkbuf_split_$index"]
    set buffer_net [odb::dbNet_create $block $name]
    $buffer_net setSigType CLOCK
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $buffer_net}]
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend ::clock_split_buffers "clkbuf_split_$index"
    incr ::clock_split_index
    incr count
  }
  return $count
}

proc clock_split {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
  set ::clock_split_index 0
  set ::clock_split_buffers {}
  set total 0
  for {set round 0} {$round < $::env(CLOCK_SPLIT_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set nets [clock_split_slow_nets]
    set added 0
    foreach name $nets {
      incr added [clock_split_net [$block findNet $name] $master]
    }
    incr total $added
    puts "clock_split: round $round, [llength $nets] nets over $::env(CLOCK_SPLIT_SLEW) ps, $added leaf buffers added"
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set left [clock_split_slow_nets]
  puts "clock_split: $total leaf buffers in all, [llength $left] nets left over $::env(CLOCK_SPLIT_SLEW) ps: [lsort $left]"
}
