set lef_file $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# outline and reserved M7 bands
# The writer covers each occupied layer with one rectangle, which stops short of the outline where the
# outermost shapes do, and would close the chip's bands on M7. Every routing layer is obstructed over
# the whole outline instead, and M7 only between the bands, which are the top's M7 routing blockages.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$obstruction getInstance] eq "NULL"} {
    lappend bands [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
}
set bands [lsort -real -index 0 $bands]
if {![llength $bands]} {
  error "abstract: no M7 routing blockage in the database, so no band to leave open"
}

set lef [open $lef_file]
set lines [split [read $lef] "\n"]
close $lef
set obstruction 0
set layer {}
set widened 0
set pieces 0
set text {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$obstruction && [regexp {^(\s*)RECT} $line -> indent]
            && [[$tech findLayer $layer] getType] eq "ROUTING"} {
    incr widened
    if {$layer ne "M7"} {
      lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $die_x0 $die_y0 $die_x1 $die_y1]
      continue
    }
    set from $die_x0
    foreach band $bands {
      lassign $band band_x0 band_x1
      if {$band_x0 > $from} {
        lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $from $die_y0 $band_x0 $die_y1]
        incr pieces
      }
      set from [expr {max($from, $band_x1)}]
    }
    if {$from < $die_x1} {
      lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $from $die_y0 $die_x1 $die_y1]
      incr pieces
    }
    continue
  }
  lappend text $line
}
set routing_layers 0
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] <= [$m7 getRoutingLevel]} {
    incr routing_layers
  }
}
if {$widened != $routing_layers} {
  error "abstract: $widened obstruction rectangles on routing layers up to M7, $routing_layers expected"
}
set lef [open $lef_file w]
puts -nonewline $lef [join $text "\n"]
close $lef
puts "handoff: $widened routing layers obstructed over the outline, M7 in $pieces pieces around [llength $bands] reserved bands"
foreach band $bands {
  puts [format "handoff: band x %.3f to %.3f um" {*}$band]
}
