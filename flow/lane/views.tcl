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
write_timing_model -library_name sculptor_lane_$corner $views/sculptor_lane_$corner.lib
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
