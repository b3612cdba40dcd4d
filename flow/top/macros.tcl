# Lanes stand in one row across the middle, lane 0 at the west. Bank group g sits below lane g in the
# south strip, each bank at the east end of its slot so that the slot's west part is its pin channel.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set halo_x $::env(MACRO_ROWS_HALO_X)

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]

# lanes
set lanes [instances_of sculptor_lane]
if {[llength $lanes] != 4} {
  error "expected four sculptor_lane instances, found [llength $lanes]"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {[$lane_master getWidth] / $dbu}]
set channel $::env(LANE_CHANNEL)
set row_width [expr {4 * $lane_width + 3 * $channel}]
set lane_y [snap $::env(SOUTH_STRIP) $core_y $row_height]
set first_x [snap [expr {($die_width - $row_width) / 2}] $core_x $site_width]
set lane_index 0
foreach lane $lanes {
  set x [expr {$first_x + $lane_index * ($lane_width + $channel)}]
  place_macro -macro_name $lane -location [list $x $lane_y] -orientation R0
  set lane_x($lane_index) $x
  incr lane_index
}
puts [format "lanes: %d of %.3f x %.3f um at y %.3f, x from %.3f, channels %.3f um" \
  [llength $lanes] $lane_width [expr {[$lane_master getHeight] / $dbu}] $lane_y $first_x $channel]

# banks, bank n in group n/4
# The banks stand halfway up the south strip, leaving rows above and below them.
set banks [instances_of fakeregfile_128x64]
if {[llength $banks] != 16} {
  error "expected sixteen fakeregfile_128x64 banks, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / $dbu}]
set bank_height [expr {[$bank_master getHeight] / $dbu}]
set slot_width [expr {$lane_width / 4}]
set bank_y [snap [expr {$core_y + ($lane_y - $core_y - $bank_height) / 2}] $core_y $row_height]
foreach bank $banks {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $bank -> index]} {
    error "bank index not found in $bank"
  }
  set group [expr {$index / 4}]
  set slot [expr {$index % 4}]
  set slot_end [expr {$lane_x($group) + ($slot + 1) * $slot_width}]
  set x [snap [expr {$slot_end - $bank_width - $halo_x}] $core_x $site_width]
  place_macro -macro_name $bank -location [list $x $bank_y] -orientation R0

  # Keep global placement out of the pin channel, so that hold buffers on the bank inputs have room.
  # The blockage is soft, so repair may still put buffers there.
  set channel_x0 [expr {$slot_end - $slot_width}]
  set channel_x1 [expr {$x - $halo_x}]
  set blockage [odb::dbBlockage_create $block [expr {round($channel_x0 * $dbu)}] [expr {round($bank_y * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round(($bank_y + $bank_height) * $dbu)}]]
  $blockage setSoft
}
puts [format "banks: 16 of %.3f x %.3f um at y %.3f, pin channels %.3f um" \
  $bank_width $bank_height $bank_y [expr {$slot_width - $bank_width - 2 * $halo_x}]]
