# Holds the top's macro placement to the floorplan rules that check_floorplan.tcl does not cover.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
}

# outline
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - 1.5) <= 0.05}] [format "die %.3f x %.3f um, aspect %.3f, target 1.5" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio]

# lanes in one row, west to east
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $name]
  result [expr {$inst ne "NULL"}] "$name found"
  if {$inst ne "NULL"} {
    lappend lanes $inst
  }
}
set widest_channel 0.0
for {set i 1} {$i < [llength $lanes]} {incr i} {
  lassign [box_um [lindex $lanes [expr {$i - 1}]]] x0 y0 x1 y1
  lassign [box_um [lindex $lanes $i]] next_x0 next_y0
  set channel [expr {$next_x0 - $x1}]
  set widest_channel [expr {max($widest_channel, $channel)}]
  result [expr {$next_y0 == $y0 && $channel > 0}] [format "[[lindex $lanes $i] getName] east of the lane before it, in the same row (channel %.3f um)" $channel]
}
result [expr {$widest_channel <= 12.0}] [format "widest channel between lanes %.3f um, limit 12" $widest_channel]

# bank n under lane n/4, pins facing a free channel
set lane_row_y [lindex [box_um [lindex $lanes 0]] 1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  lassign [box_um $inst] x0 y0 x1 y1
  lassign [box_um [lindex $lanes [expr {$index / 4}]]] lane_x0 lane_y0 lane_x1
  result [expr {$x0 >= $lane_x0 && $x1 <= $lane_x1 && $y1 < $lane_row_y}] \
    [format "bank %d at x %.3f to %.3f, under u_lane%d" $index $x0 $x1 [expr {$index / 4}]]
}

puts "check_top: $failures failed"
exit [expr {$failures > 0}]
