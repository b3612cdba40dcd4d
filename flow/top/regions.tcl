# The scale merge's four-way maximum has one cycle from its capture registers, so the merge is fenced
# at the centre of the north strip. Left free, the placer pulls each capture bank toward its own lane
# and the maximum logic spreads over the whole row.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height 0.27
set site_width 0.054

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"}]
}

# merge registers and the logic that feeds them
set members {}
set queue {}
foreach inst [$block getInsts] {
  if {[string match u_scale_merge.* [$inst getName]]} {
    dict set members [$inst getName] $inst
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $members [$source getName]] || [is_register $source]} {
        continue
      }
      dict set members [$source getName] $source
      lappend queue $source
    }
  }
}

set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# fence across the north strip, centred, sized for half occupancy
set lane_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sculptor_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax] / $dbu)}]
  }
}
set y0 [expr {ceil(($lane_top + $::env(MACRO_ROWS_HALO_Y)) / $row_height) * $row_height}]
set y1 [expr {[$core yMax] / $dbu}]
set width [expr {$area / 0.5 / ($y1 - $y0)}]
set middle [expr {[$die xMax] / $dbu / 2}]
set x0 [expr {round(($middle - $width / 2) / $site_width) * $site_width}]
set x1 [expr {round(($middle + $width / 2) / $site_width) * $site_width}]

set region [odb::dbRegion_create $block merge_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region merge_group]
dict for {name inst} $members {
  $group addInst $inst
}
puts [format "merge region: %d cells, %.0f um2, fence %.3f to %.3f by %.3f to %.3f um" \
  [dict size $members] $area $x0 $x1 $y0 $y1]
