# Check of estimate_changed_nets on the lane's routed database: the PROBE_PORTS pins are moved to the east
# edge and their nets routed globally, as the revision does, and slew repair then runs. Every moved net
# must read a wire capacitance other than its extraction, and a net that did not move must keep its
# extraction. With PROBE_ESTIMATE = 0 the moved nets are not estimated, and the check must fail.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/edge_pins.tcl
source $::env(PROJECT_DIR)/eco/estimates.tcl

read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PROBE_SPEF)
  dict set ::eco_spefs $corner $::env(PROBE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]

proc wire_cap {name} {
  return [[sta::find_net $name] wire_capacitance [sta::find_scene $::corner] max]
}
set names [lmap port [get_ports $::env(PROBE_PORTS)] {get_full_name $port}]
set moved_nets [lmap name $names {[[$block findBTerm $name] getNet] getName}]
set control [[[$block findBTerm $::env(PROBE_CONTROL)] getNet] getName]
set before {}
foreach net [concat $moved_nets [list $control]] {
  dict set before $net [wire_cap $net]
}

set die [$block getDieArea]
set dbu [$block getDefUnits]
place_edge_pins $names east {M4 M6} 2.0 [expr {[$die yMax] / double($dbu) - 2.0}]
foreach name $moved_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
est::set_parasitics_src placement
if {$::env(PROBE_ESTIMATE)} {
  puts "probe: [estimate_changed_nets $block $moved_nets] moved nets estimated"
}
repair_design -slew_margin 10 -cap_margin 10

set stale {}
foreach name $moved_nets {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  if {[wire_cap $name] == [dict get $before $name]} {
    lappend stale $name
  }
}
set control_after [wire_cap $control]
puts [format "probe: %d of %d moved nets keep their extracted wire capacitance; control net %s %.4f fF, extracted %.4f fF" \
  [llength $stale] [llength $moved_nets] $control [sta::capacitance_sta_ui $control_after] \
  [sta::capacitance_sta_ui [dict get $before $control]]]
if {[llength $stale] == 0 && $control_after == [dict get $before $control]} {
  puts "probe: PASS"
} else {
  puts "probe: FAIL[if {[llength $stale]} {string cat " stale: " [lrange $stale 0 4]}]"
  exit 1
}
