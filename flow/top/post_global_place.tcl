# scale merge placement
# Column c of the merge takes its four inputs from four lanes up to 300 um apart. Left alone, the placer
# keeps each lane's capture registers near that lane's pins and strings the maximum between them. A
# placement region was tried and failed: the placer kept every other cell out of it, so the
# distributor's registers piled against its two walls and the router overflowed there. Instead the
# merge's registers and the logic that the capture registers drive are moved after global placement
# into a box at the middle of the north strip, keeping their order in x and in y. The full cycle
# before capture then carries the wire from the lanes, and legalization fits them in among the
# distributor's cells.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {[$die dx] / 2}]
set half_width [expr {round($::env(MERGE_REGION_WIDTH) / 2.0 * $dbu)}]
set x0 [expr {$middle - $half_width}]
set x1 [expr {$middle + $half_width}]
set y0 [expr {[$core yMax] - round(($::env(NORTH_STRIP) - 2.0) * $dbu)}]
set y1 [expr {[$core yMax] - round(2.0 * $dbu)}]

# Each lane has about 1,200 pins on its north edge, on nearly every M3 and M5 track. With the merge's
# cells packed against that edge, the detailed router could not reach the pins under the box: its last
# 2,010 violations lay within 40 um of the box's lower corners (runs/2026-12-24-top-route.rst). The rows
# within LANE_PIN_BAND of the lanes' north edges are removed with their tap cells, so no cell stands
# there, and the box starts above them. A placement blockage would keep the taps in it and fail the
# placement check.
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTERS)} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
if {$lane_top == 0} {
  error "post_global_place: no $::env(BLOCK_MASTERS) instance"
}
set band_top [expr {$lane_top + round($::env(LANE_PIN_BAND) * $dbu)}]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lane_top && [$box yMax] <= $band_top} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= $lane_top && [$box yMax] <= $band_top && [string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
set y0 [expr {max($y0, $band_top + round(1.0 * $dbu))}]
puts [format "post_global_place: %d rows and %d tap cells removed in %.2f um above the lanes" \
  $removed_rows $removed_taps [expr {($band_top - $lane_top) / $dbu}]]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]}]
}

set moved [dict create]
set sources {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[matches_any $name $::env(MERGE_REGION_CELLS)] && ![matches_any $name $::env(MERGE_REGION_EXCLUDE)]} {
    dict set moved $name $inst
  }
  if {[matches_any $name $::env(MERGE_CONE_SOURCES)]} {
    lappend sources $inst
  }
}
set registers [dict size $moved]

# the capture registers' fan-out cone, up to the next register
set pending $sources
set visited [dict create]
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set name [$cell getName]
      if {[dict exists $visited $name] || [is_sequential [$cell getMaster]]} {
        continue
      }
      dict set visited $name 1
      dict set moved $name $cell
      lappend pending $cell
    }
  }
}
if {$registers == 0 || [dict size $moved] == $registers} {
  error "post_global_place: no scale merge cells or no capture cone found"
}

set cells [dict values $moved]
set count [llength $cells]
set by_x [lsort -integer -index 1 [lmap cell $cells {list $cell [lindex [$cell getLocation] 0]}]]
set by_y [lsort -integer -index 1 [lmap cell $cells {list $cell [lindex [$cell getLocation] 1]}]]
set index 0
foreach entry $by_x {
  dict set new_x [lindex $entry 0] [expr {round($x0 + ($index + 0.5) * ($x1 - $x0) / $count)}]
  incr index
}
set index 0
foreach entry $by_y {
  dict set new_y [lindex $entry 0] [expr {round($y0 + ($index + 0.5) * ($y1 - $y0) / $count)}]
  incr index
}
foreach cell $cells {
  set master [$cell getMaster]
  $cell setLocation [expr {[dict get $new_x $cell] - [$master getWidth] / 2}] \
    [expr {[dict get $new_y $cell] - [$master getHeight] / 2}]
}
puts [format "post_global_place: %d scale merge cells (%d by name, %d in the capture cone) moved into %.1f x %.1f um" \
  $count $registers [expr {$count - $registers}] [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]]

source $::env(PROJECT_DIR)/flow/top/port_registers.tcl
source $::env(PROJECT_DIR)/flow/top/load_registers.tcl
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
