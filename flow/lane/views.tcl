# Abstract and timing views of the lane for the top, one corner a session.
# With several corners loaded, every view would get the slow clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {
  SS WC_NLDM_LIB_FILES
  TT TC_NLDM_LIB_FILES
  FF BC_NLDM_LIB_FILES
} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

read_db $::env(VIEW_ODB)

# A built tree gives the views its latency, from the extracted wires once routed and from placement
# estimates before. Without a tree the clock is ideal.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SCULPTOR_SDC)
  read_spef $::env(VIEW_SPEF)
} else {
  if {[info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE)} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SCULPTOR_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set views $::env(VIEW_DIR)
file mkdir $views
set view $views/sculptor_lane_$corner.lib

# input slew
# Written with an ideal edge at the inputs, the view gave the top no cost for the slew that it delivers,
# and no limit on it: in run 26 a top net reached lane 3's input hold cell at 732 ps, which the view
# priced at 6 ps, and the flat path read 254 ps worse than the top on the view. Setup and recovery
# arcs are written at VIEW_INPUT_SLEW, and every data input carries that as its max_transition, so the
# top must deliver it. Hold and removal arcs keep the ideal edge, which gives the larger requirement.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
write_timing_model -library_name sculptor_lane_$corner $view.ideal
set_input_transition $::env(VIEW_INPUT_SLEW) [all_inputs -no_clocks]
write_timing_model -library_name sculptor_lane_$corner $view.slew

proc view_constraints {path} {
  set channel [open $path]
  set values {}
  set pin {}
  set related {}
  set type {}
  set edge {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {[regexp {^\s*values\(} $line] && $edge ne {}} {
      dict set values [list $pin $related $type $edge] $line
      set edge {}
    }
  }
  close $channel
  return $values
}
set ideal [view_constraints $view.ideal]

set channel [open $view.slew]
set lines [split [read $channel] "\n"]
close $channel
set text {}
set pin {}
set related {}
set type {}
set edge {}
set limited 0
set kept 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^(\s*)direction\s*:\s*input;} $line -> indent] && $pin ni $clock_ports} {
    lappend text $line
    set line "${indent}max_transition : $::env(VIEW_INPUT_SLEW);"
    incr limited
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {[regexp {^\s*values\(} $line] && $edge ne {}} {
    if {[regexp {^(hold|removal)_} $type]} {
      set key [list $pin $related $type $edge]
      if {![dict exists $ideal $key]} {
        error "views: no $type $edge arc of $pin in the ideal-edge view"
      }
      set line [dict get $ideal $key]
      incr kept
    }
    set edge {}
  }
  lappend text $line
}
set channel [open $view w]
puts -nonewline $channel [join $text "\n"]
close $channel
file delete $view.ideal $view.slew
puts "views: $limited inputs limited to $::env(VIEW_INPUT_SLEW) ps, setup arcs at that slew, $kept hold and removal values from the ideal edge"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/sculptor_lane.lef

  # The writer stops the obstructions short of the lane's edges (0.283 um west, 0.655 um east), and the
  # top's router ran wires in those strips over the lane's own shapes. M1 to M5 are obstructed over the
  # whole outline. The pins lie on the north and south edges inside it, as they did before.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set outline [format "RECT  0 0 %.3f %.3f ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set lef [open $views/sculptor_lane.lef]
  set lines [split [read $lef] "\n"]
  close $lef
  set obstruction 0
  set layer {}
  set widened 0
  set text {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$obstruction && $layer in {M1 M2 M3 M4 M5} && [regexp {^(\s*)RECT} $line -> indent]} {
      set line "$indent$outline"
      incr widened
    }
    lappend text $line
  }
  if {$widened != 5} {
    error "views: $widened obstruction rectangles on M1 to M5 in the abstract, 5 expected"
  }
  set lef [open $views/sculptor_lane.lef w]
  puts -nonewline $lef [join $text "\n"]
  close $lef
}
