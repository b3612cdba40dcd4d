# The four lane SRAMs stand in one column against the east edge, pins facing west into the logic.
# Staging and pass one fill the band to the north of the column, the extraction units and the stager the
# band to the south. The free height is shared between the two bands by the cell area of their units.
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

# unit areas by instance name
set bands {
  north {u_staging.* u_pass_one.* u_scales.*}
  south {g_unit*.u_extract.* u_stager.*}
}
set band_area {north 0.0 south 0.0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  dict for {band patterns} $bands {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set band_area $band [expr {[dict get $band_area $band] + \
          double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
}
dict for {band area} $band_area {
  if {$area == 0} {
    error "no instances of the $band band's units ([dict get $bands $band]) in the netlist"
  }
}

# column position
set sram_width 16.72
set sram_height 21.6
set halo $::env(MACRO_ROWS_HALO_Y)
set column_height [expr {4 * $sram_height + 3 * 2 * $halo}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set free [expr {$core_height - $column_height - 2 * $halo}]
set south_share [expr {[dict get $band_area south] / ([dict get $band_area north] + [dict get $band_area south])}]
set south_band [expr {round($free * $south_share / $row_height) * $row_height}]
puts [format "lane macros: north units %.0f um2, south units %.0f um2, south band %.2f um of %.2f" \
  [dict get $band_area north] [dict get $band_area south] $south_band $free]

set x [expr {floor(([$core xMax] / double($dbu) - $sram_width) / $site_width) * $site_width}]
set y [expr {$core_bottom + $south_band + $halo + 3 * ($sram_height + 2 * $halo)}]
foreach name $srams {
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {$y - $sram_height - 2 * $halo}]
}
