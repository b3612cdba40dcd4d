# Clock trunk of the top
# clk enters at the north middle. The root buffer drives the leaves for the north strip's registers and
# two branches, west and east at the middle of the outer lane pairs. Each of those splits once more to
# two lane pins, and runs down the channel between its lanes to the leaves for its half of the south
# strip. Every lane pin sits at the same spot on its
# lane and the lanes stand at one pitch, so the four lane paths have the same buffers and the same wire
# lengths. The tree builder builds only below the register leaves. After the tree, post_cts.tcl
# delays the earlier of the register leaves and the lanes' branch until the top's registers meet the
# lanes' registers.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
if {$trunk_master eq "NULL" || $leaf_master eq "NULL"} {
  error "clock_trunk: no master $::env(CLOCK_TRUNK_BUFFER) or $::env(CLOCK_LEAF_BUFFER)"
}
set um [$block getDefUnits]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $net
    }
  }
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc box_middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_net [$block findNet $::env(CLOCK_TRUNK_NET)]

# lane pins, west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLOCK_MASTERS)} {
    set pin [$inst findITerm $::env(BLOCK_CLOCK_PIN)]
    lassign [box_middle [$pin getBBox]] x y
    lappend lanes [list $x $y $pin]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 4} {
  error "clock_trunk: [llength $lanes] lane clock pins, 4 expected"
}
set pins_y [lsort -unique [lmap lane $lanes {lindex $lane 1}]]
if {[llength $pins_y] != 1} {
  error "clock_trunk: lane clock pins at different heights $pins_y"
}
set pitches [lsort -unique [lmap {west east} [lmap lane $lanes {lindex $lane 0}] {expr {$east - $west}}]]

# The trunk runs along the north strip, above the band kept free over the lanes' pins.
set trunk_y [expr {$pins_y + $::env(CLOCK_TRUNK_HEIGHT) * $um}]
set leaf_y [expr {$pins_y + $::env(CLOCK_LEAF_HEIGHT) * $um}]
set lane_x [lmap lane $lanes {lindex $lane 0}]
set middle_x [expr {([lindex $lane_x 1] + [lindex $lane_x 2]) / 2}]
set west_x [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2}]
set east_x [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2}]

set lane_height [[[[lindex $lanes 0 2] getInst] getMaster] getHeight]
set channel_y [expr {$pins_y - $lane_height / 2}]
set south_y [expr {$pins_y - $lane_height - $::env(CLOCK_SOUTH_DEPTH) * $um}]
set lane_boxes [lmap lane $lanes {[[lindex $lane 2] getInst] getBBox}]
set west_channel_x [expr {([[lindex $lane_boxes 0] xMax] + [[lindex $lane_boxes 1] xMin]) / 2}]
set east_channel_x [expr {([[lindex $lane_boxes 2] xMax] + [[lindex $lane_boxes 3] xMin]) / 2}]

set root [trunk_buffer clk_trunk_root $trunk_master $middle_x $trunk_y $clock_net]
set west_net [trunk_buffer clk_trunk_west $trunk_master $west_x $trunk_y $root]
set east_net [trunk_buffer clk_trunk_east $trunk_master $east_x $trunk_y $root]
set west_channel_net [trunk_buffer clk_trunk_west_channel $trunk_master $west_channel_x $channel_y $west_net]
set east_channel_net [trunk_buffer clk_trunk_east_channel $trunk_master $east_channel_x $channel_y $east_net]

# The tree builder balances a tree of clock gates against a tree of free registers only coarsely
# (gated registers came 140 ps after free ones in the north strip), so each region gets a leaf for its
# gates and a leaf for its free registers, and post_cts.tcl balances them as branches of their own.
set leaf_nets {}
foreach {region feed x y} [list north $root $middle_x $trunk_y south_west $west_channel_net $west_channel_x $south_y \
    south_east $east_channel_net $east_channel_x $south_y] {
  foreach kind {gated free} {
    dict set leaf_nets $region,$kind [trunk_buffer clk_trunk_${region}_$kind $leaf_master $x $y $feed]
  }
}
set index 0
foreach lane $lanes {
  lassign $lane x y pin
  set feed [expr {$index < 2 ? $west_net : $east_net}]
  set lane_net [trunk_buffer clk_trunk_lane$index $leaf_master $x $leaf_y $feed]
  $pin disconnect
  $pin connect $lane_net
  incr index
}

# The top's registers, gates and clock buffers split at the lanes' middle height, and the south ones at
# the trunk's middle.
set ::trunk_split_y $channel_y
set ::trunk_split_x $middle_x
proc trunk_region {x y} {
  if {$y >= $::trunk_split_y} {
    return north
  }
  return [expr {$x < $::trunk_split_x ? "south_west" : "south_east"}]
}
set moved {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getName] eq "clk_trunk_root"} {
    continue
  }
  set inst [$iterm getInst]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "free"}]
  set branch [trunk_region {*}[$inst getLocation]],$kind
  $iterm disconnect
  $iterm connect [dict get $leaf_nets $branch]
  dict incr moved $branch
}

set ::trunk_tree_nets [lmap net [dict values $leaf_nets] {$net getName}]
set ::trunk_branches [dict create lanes {clk_trunk_lane0 clk_trunk_lane1 clk_trunk_lane2 clk_trunk_lane3}]
foreach branch [dict keys $leaf_nets] {
  dict set ::trunk_branches $branch clk_trunk_[string map {, _} $branch]
}
puts [format "clock_trunk: lane pitch %s um, root at (%.1f, %.1f) um, sinks %s" \
  [join [lmap pitch $pitches {format %.3f [expr {$pitch / double($um)}]}] " "] \
  [expr {$middle_x / double($um)}] [expr {$trunk_y / double($um)}] $moved]
