# Channel mouths
# The north end of each channel between two lanes meets both lanes' north pin rows, and the clock trunk
# runs down the outer two channels. Repair put the buffers of lane-pin nets at the top of those channels,
# the nearest free sites to a lane's corner pins, and the routes into them overflowed there: in run 29 all
# 125 overflowed gcell edges after the hold passes lay within 40 um of a channel's north end. The rows in
# the top CHANNEL_MOUTH um of every channel are removed with their tap cells, and a placement blockage
# over the same area keeps global placement out, so that those buffers stand in the north strip.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set mouth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]

set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTERS)} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $lane_boxes] < 2} {
  error "channel_rows: fewer than two $::env(BLOCK_MASTERS) instances"
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]

set removed_rows 0
set removed_taps 0
set mouths {}
for {set i 0} {$i < [llength $lane_boxes] - 1} {incr i} {
  set x0 [lindex $lane_boxes $i 2]
  set x1 [lindex $lane_boxes [expr {$i + 1}] 0]
  set y1 [expr {min([lindex $lane_boxes $i 3], [lindex $lane_boxes [expr {$i + 1}] 3])}]
  # every row that reaches into the mouth goes, so that the blockage ends on a row boundary
  set y0 [expr {$y1 - $mouth}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set y0 [expr {min($y0, [$box yMin])}]
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1 \
        && [string match TAPCELL* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed_taps
    }
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend mouths [format "%.2f-%.2f" [expr {$x0 / $dbu}] [expr {$x1 / $dbu}]]
}
if {$removed_rows == 0} {
  error "channel_rows: no rows found in the channel mouths"
}
puts [format "channel_rows: %d rows and %d tap cells removed in the top %.1f um of the channels at x %s" \
  $removed_rows $removed_taps $::env(CHANNEL_MOUTH) [join $mouths {, }]]
