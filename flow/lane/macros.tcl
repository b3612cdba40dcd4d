# The four lane SRAMs stand in one column against the east edge, pins facing west into the logic.
# SRAM 0 is at the top of the column, which stands in the south half above a band kept for the stager.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four fakeram7_128x64 in the lane, found [llength $srams]"
}

set sram_width 16.72
set sram_height 21.6
set gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set stager_band 6.75

set x [expr {floor(([$core xMax] / double($dbu) - $sram_width) / $site_width) * $site_width}]
set y [expr {[$core yMin] / double($dbu) + $stager_band + 3 * ($sram_height + $gap)}]
foreach name $srams {
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {$y - $sram_height - $gap}]
}
