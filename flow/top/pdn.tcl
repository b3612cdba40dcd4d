add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# reserved M7 bands
# A third of the M7 tracks stays free for the chip's buses, as six evenly spaced vertical blockages.
# The M7 straps below are placed between them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
# The bands are sized from the die, with two tracks to spare, because the chip counts tracks over the die.
set band_count 6
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [$m7 getPitch]
set band_pitch [expr {[$die dx] / double($band_count)}]
set band_width [expr {$band_pitch / 3 + 2 * $m7_pitch}]
set band_edges {}
for {set band 0} {$band < $band_count} {incr band} {
  set x0 [expr {int([$die xMin] + $band * $band_pitch + $band_pitch / 3)}]
  set x1 [expr {int($x0 + $band_width)}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  lappend band_edges [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]
}

# M6 over the lanes' north edges inside the bands
# With no M7 in a band, nets crossing a lane's north edge there jogged along the free M6 tracks just
# inside the edge and dropped to M4 through the lane's M5 obstruction, which the detailed router only
# charges for: every M5 short of routed runs 18 and 21 was such a drop. M6 is blocked there from the
# depth of the lane's north pins up over the first two M6 tracks outside the lane, which those runs
# never used over a lane, and clears the third by the layer's spacing.
set m6 [[ord::get_db_tech] findLayer M6]
set lane_master [[ord::get_db] findMaster $::env(BLOCK_MASTERS)]
set pin_depth 0
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] == [$lane_master getHeight]} {
        set pin_depth [expr {max($pin_depth, [$box yMax] - [$box yMin])}]
      }
    }
  }
}
set edge_margin [expr {[$m6 getPitch] + [$m6 getSpacing] / 2}]
set edge_blockages 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} {
    continue
  }
  set lane [$inst getBBox]
  foreach {band_start band_end} $band_edges {
    set x0 [expr {max([$lane xMin], int($band_start * $dbu))}]
    set x1 [expr {min([$lane xMax], int($band_end * $dbu))}]
    if {$x1 <= $x0} {
      continue
    }
    odb::dbObstruction_create $block $m6 $x0 [expr {[$lane yMax] - $pin_depth}] $x1 [expr {[$lane yMax] + $edge_margin}]
    incr edge_blockages
  }
}
if {$edge_blockages == 0 || $pin_depth == 0} {
  error "pdn: no M6 blockage over the lanes' north edges ($edge_blockages blockages, pin depth $pin_depth)"
}
puts "pdn: $edge_blockages M6 blockages over the lanes' north edges inside the bands, [expr {$pin_depth / double($dbu)}] um deep"

# rails and straps
# M6 and M7 run over everything and reach the lanes' M5 pins. M5 straps serve the strips' cells. Every
# free section between the bands gets M7 pairs at the pitch derived in the plan, and the first and last
# pair of a section sit at its edges, to feed the banks that lie under a band over the shortest M6.
set core_x [expr {[$core xMin] / double($dbu)}]
set m7_width 0.544
set m7_spacing 0.096
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_pitch_strap 10.8
set m7_clearance 0.5
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set sections {}
set section_start [expr {[$core xMin] / double($dbu)}]
foreach {band_start band_end} $band_edges {
  lappend sections $section_start $band_start
  set section_start $band_end
}
lappend sections $section_start [expr {[$core xMax] / double($dbu)}]
set m7_pairs 0
foreach {start end} $sections {
  set first [expr {$start + $m7_clearance}]
  set last [expr {$end - $m7_clearance - $m7_pair}]
  if {$last < $first} {
    continue
  }
  set count [expr {int(ceil(($last - $first) / $m7_pitch_strap)) + 1}]
  set pitch [expr {$count > 1 ? ($last - $first) / ($count - 1) : $m7_pitch_strap}]
  set pitch [expr {floor($pitch * 1000 / 4) * 4 / 1000.0}]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch \
    -offset [format %.3f [expr {$first - $core_x}]] -number_of_straps $count
  incr m7_pairs $count
}
puts "pdn: $m7_pairs M7 pairs in [expr {[llength $sections] / 2}] sections"
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between M6 and M7 straps are spaced out, because the default array breaks the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# lanes
define_pdn_grid -name lane -voltage_domains CORE -macro -cells sculptor_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lane -layers {M5 M6}

# banks
# The banks' supply pins are M4 bars, met by an M4 to M5 grid that joins the M6 straps.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
