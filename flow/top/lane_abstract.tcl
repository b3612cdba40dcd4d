# Lane abstract check on the routed top
# The top keeps the lane's abstract from the moment it read it. When the lane's final abstract
# (LANE_VIEWS) blocks more than that, wires that the top routed in the difference lie on the lane's own
# shapes in the merged GDS. This step gives the placed lane the final obstructions, removes the wires
# of every net that reaches into what they add and routes those nets again. Pins must be equal, or it stops.
# On a top built from the final abstract it finds nothing and writes the same database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set master [$db findMaster $::env(BLOCK_MASTERS)]
if {$master eq "NULL"} {
  error "lane_abstract: no master $::env(BLOCK_MASTERS)"
}
set lef_file $::env(LANE_VIEWS)/$::env(BLOCK_MASTERS).lef

# the LEF's pins and obstructions, as {layer x0 y0 x1 y1} in database units
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}
set lef_pins [dict create]
set lef_obstructions {}
set section ""
set layer ""
set file [open $lef_file]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set section pin
      set pin [lindex $words 1]
    }
    OBS {
      set section obs
    }
    END {
      if {$section eq "obs" || ($section eq "pin" && [lindex $words 1] eq $pin)} {
        set section ""
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set box [list $layer {*}[lmap value [lrange $words 1 4] {to_dbu $value}]]
      if {$section eq "pin"} {
        dict lappend lef_pins $pin $box
      } elseif {$section eq "obs"} {
        lappend lef_obstructions $box
      }
    }
  }
}
close $file
if {![llength $lef_obstructions] || ![dict size $lef_pins]} {
  error "lane_abstract: no pins or no obstructions read from $lef_file"
}

proc box_list {box} {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pins must match
set pin_differences 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [box_list $box]
    }
  }
  if {![dict exists $lef_pins $name] || [lsort $boxes] ne [lsort [dict get $lef_pins $name]]} {
    puts "lane_abstract: pin $name differs"
    incr pin_differences
  }
}
if {$pin_differences} {
  error "lane_abstract: $pin_differences pins differ between the routed top and $lef_file; the top must be built again"
}

# obstructions
set old_obstructions {}
foreach box [$master getObstructions] {
  if {![$box isVia]} {
    lappend old_obstructions [box_list $box]
  }
}
if {[lsort $old_obstructions] eq [lsort $lef_obstructions]} {
  puts "lane_abstract: the routed top's lane abstract equals $lef_file; nothing to do"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
foreach box $old_obstructions {
  puts "lane_abstract: obstruction in the routed top: $box"
}
foreach box $lef_obstructions {
  puts "lane_abstract: obstruction in the final abstract: $box"
}
foreach box [$master getObstructions] {
  if {![$box isVia]} {
    odb::dbBox_destroy $box
  }
}
foreach box $lef_obstructions {
  lassign $box layer x0 y0 x1 y1
  odb::dbBox_create $master [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
# dbBox_destroy leaves a library master's boxes in place (seen on run 26: the routed abstract's
# threshold-voltage obstructions stayed beside the final ones, and sign-off's macros check found six
# layers that differ from the final LEF). The master then holds both sets, which keeps routing
# conservative, but it is not the final abstract, so the step stops once the nets are routed.
set master_obstructions {}
foreach box [$master getObstructions] {
  if {![$box isVia]} {
    lappend master_obstructions [box_list $box]
  }
}
set abstract_replaced [expr {[lsort -unique $master_obstructions] eq [lsort -unique $lef_obstructions]}]

# placed obstructions, layer by layer, final and as routed
set blocked [dict create]
set routed_blocked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "lane_abstract: [$inst getName] is [$inst getOrient]; only R0 is handled"
  }
  lassign [$inst getLocation] ox oy
  foreach box $lef_obstructions {
    lassign $box layer x0 y0 x1 y1
    dict lappend blocked $layer [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
  }
  foreach box $old_obstructions {
    lassign $box layer x0 y0 x1 y1
    dict lappend routed_blocked $layer [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
  }
}

# A shape counts where it reaches into a final obstruction outside every obstruction that the route
# already kept it from. Pin access inside the lane's outline lies under the M1 to M5 obstruction in
# both abstracts and does not count; with it counted, 5,887 nets of run 26 were routed again.
proc routed_around {layer x0 y0 x1 y1} {
  if {![dict exists $::routed_blocked $layer]} {
    return 0
  }
  foreach box [dict get $::routed_blocked $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

proc overlaps {layer x0 y0 x1 y1} {
  if {![dict exists $::blocked $layer]} {
    return 0
  }
  foreach box [dict get $::blocked $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 &&
        ![routed_around $layer [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] \
          [expr {min($y1, $by1)}]]} {
      return 1
    }
  }
  return 0
}

# nets whose wires or vias reach into the final obstructions
set crossing {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set layer NULL
  set point {}
  set hit 0
  while {!$hit} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT ||
        $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set point [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set next [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set half [expr {[$layer getWidth] / 2}]
      if {[llength $point]} {
        lassign $point xa ya
        lassign $next xb yb
        set hit [overlaps [$layer getName] [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
          [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
      } else {
        lassign $next xb yb
        set hit [overlaps [$layer getName] [expr {$xb - $half}] [expr {$yb - $half}] [expr {$xb + $half}] [expr {$yb + $half}]]
      }
      set point $next
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $point x y
      foreach box [$via getBoxes] {
        set via_layer [$box getTechLayer]
        if {[$via_layer getType] eq "ROUTING" &&
            [overlaps [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
          set hit 1
        }
      }
      set layer [$decoder getLayer]
    }
  }
  if {$hit} {
    lappend crossing $net
  }
}
puts "lane_abstract: [llength $crossing] nets cross the final obstructions"
foreach net $crossing {
  puts "lane_abstract: routed again: [$net getName]"
  odb::dbWire_destroy [$net getWire]
}

if {[llength $crossing]} {
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_lane_abstract_drc.rpt -verbose 1
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {!$abstract_replaced} {
  error "lane_abstract: the routed top's lane master keeps obstructions that $lef_file does not have; build the top on the final lane views"
}
