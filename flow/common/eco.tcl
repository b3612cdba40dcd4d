source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc report_corners {when} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    report_checks -path_delay min_max -scenes $corner -slack_max 0 -group_path_count 50 -format end
  }
}

proc remove_signal_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires removed from every net, $count in all"
}

# master, location, orientation and signal connections of every cell
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $cells
}

# base revision
# The project's own constraints count port budgets from the built tree, so they are read as after CTS.
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
# The level's own global-route settings (at the top, a 10% margin on M6 and M7 in place of the platform's
# 25%), so that the round's global route sees the capacity that the flow's had. They did not change the
# overflow that run 18's round left after its repair (333 gcells either way, 267 at the scale merge).
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_corners before

source $::env(PROJECT_DIR)/flow/common/clock_clones.tcl
set clone_nets [remove_clock_clones $block]

# frozen clock tree
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend clock_drivers [$iterm getInst]
    }
  }
}
# A clock gate held as dont_touch stops buffering of its enable net (RSZ-3006) in slew repair, and stops
# setup repair with an error when it rebuffers that net (ODB-0370 on u_scale_merge.u_scale_gate's clone,
# top run 18). The gates are left free, since every ICG master is barred from use, and their masters
# and places are compared after the repairs.
set clock_gates {}
foreach inst [lsort -unique $clock_drivers] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst [[$inst getMaster] getName] [$inst getLocation]
  } else {
    $inst setDoNotTouch 1
  }
}

# timing repair
# The routes rebuilt from the stored guides can miss pins (RSZ-0074 on a net of 80 loads), so the
# resizer gets a fresh global route for its estimates. Wires stay as they are.
remove_fillers
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
global_route -start_incremental
set cells_before [cell_snapshot $block]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
# The routed wires break slew limits that the estimates at global route met (the lane's clone enables
# read 350 ps against 320), so slew and capacitance are repaired first, on sign-off's parasitics.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
report_check_types -max_slew -max_capacitance -violators
# Frozen placement counts a removed cell, so no buffer is taken out.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) -skip_buffer_removal -verbose
# An SI pin whose driver also feeds a critical setup path holds hold repair on itself (run 15 at global
# route), so SI pins get delay cells of their own first.
source $::env(PROJECT_DIR)/flow/common/scan_hold.tcl
for {set pass 0} {$pass < $::env(ECO_SCAN_HOLD_PASSES)} {incr pass} {
  set scan_pins [scan_hold_pins $::env(ECO_HOLD_MARGIN)]
  puts "eco: scan hold pass $pass, [llength $scan_pins] SI pins short of the margin"
  if {[llength $scan_pins] == 0} {
    break
  }
  insert_hold_cells $scan_pins $::env(ECO_SCAN_HOLD_CELL) eco_scan_hold_$pass
}
# Hold repair holds on an endpoint that it cannot mend (the top's global route in runs 15 and 16), so it
# stops after ECO_HOLD_ITERATIONS and leaves the rest to the stragglers' delay cells.
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_iterations $::env(ECO_HOLD_ITERATIONS) -verbose

# hold stragglers
# Hold repair can leave a few endpoints (RSZ-0064). Each gets a delay cell in front of its pin, unless
# the pin has less setup slack than the cell takes at the slow corner.
# A slack query invalidates the path ends, so the pins are collected first.
set straggler_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend straggler_pins [$path_end pin]
}
set straggler_setup 60
set straggler 0
foreach pin $straggler_pins {
  if {[get_pins -quiet [get_full_name $pin]] eq ""} {
    puts "eco: hold straggler at port [get_full_name $pin] left"
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $straggler_setup} {
    puts [format "eco: hold straggler %s left, setup slack %.1f ps" [get_full_name $pin] $setup_slack]
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
    -buffer_name eco_hold_$straggler -net_name eco_hold_net_$straggler
  incr straggler
}
puts "eco: $straggler delay cells on hold stragglers"
report_corners repaired
set changed_gates 0
foreach {inst master location} $clock_gates {
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    incr changed_gates
  }
}
if {$changed_gates} {
  error "eco: repair changed $changed_gates clock gates"
}

# legalization of new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/eco_repaired.odb

# nets to route again
set cells_after [cell_snapshot $block]
set added 0
set resized 0
set moved 0
set rewired 0
set removed 0
set changed_nets {}
dict for {name after} $cells_after {
  lassign $after master location orient pins
  if {![dict exists $cells_before $name]} {
    incr added
    lappend changed_nets {*}[dict values $pins]
    continue
  }
  set before [dict get $cells_before $name]
  if {$before eq $after} {
    continue
  }
  lassign $before old_master old_location old_orient old_pins
  if {$master ne $old_master} {
    incr resized
  }
  if {$location ne $old_location || $orient ne $old_orient} {
    incr moved
  }
  if {$pins ne $old_pins} {
    incr rewired
  }
  lappend changed_nets {*}[dict values $old_pins] {*}[dict values $pins]
}
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
    lappend changed_nets {*}[dict values [lindex $before 3]]
  }
}

set unrouted 0
foreach name [lsort -unique [concat $changed_nets $clone_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, $rewired rewired"
puts "eco: wires removed from $unrouted nets"

# The nets that the base's detailed route left with violations are routed again as well (run 18 ended
# on two M5 shorts between top nets and the lanes' obstructions at their north edges).
set drc_nets {}
set file [open $::env(ECO_BASE_DRC)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend drc_nets $name
    }
  }
}
close $file
set released 0
foreach name [lsort -unique $drc_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: the base's route report names net $name, which is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "eco: [llength [lsort -unique $drc_nets]] nets with violations in the base's route, $released wires removed"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The incremental route gives the changed nets only what the kept nets leave: on run 18's round it
# overflowed 267 gcells at the scale merge, and the nets there took detours of up to 24 times their wire
# (runs/2026-12-25-top-run21.rst). When every net is routed again, every net is globally routed again
# too, from no wires, as the flow's global route does.
if {$::env(ECO_REROUTE_ALL)} {
  remove_signal_wires $block
  global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt
}
if {$::env(ECO_STOP_AFTER_GLOBAL_ROUTE)} {
  write_db $::env(RESULTS_DIR)/eco_global_route.odb
  puts "eco: stopped after the global route, as asked"
  exit
}

# detailed route
# Routing every net again from its guides (ECO_REROUTE_ALL = 1) is what the top uses: with only the
# changed nets routed again, run 18's round stayed near 13,700 violations for 60 iterations. On the lane
# it took 85 minutes at four threads and left 141 violations (runs/2026-12-24-closure-rounds.rst), so
# the lane's round starts without it. When the retries on pins without access run out, every signal net
# is routed again from its guides.
source $::env(PROJECT_DIR)/flow/common/route_retries.tcl
take_off_dont_touch $block eco
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {![route_with_access_retries $block $route_args $::env(ECO_ACCESS_RETRIES) eco]} {
  remove_signal_wires $block
  detailed_route {*}$route_args
}
puts "eco: [drt::detailed_route_num_drvs] routing violations left"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

# result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
report_corners after

# The round leaves the constraints as they were, and write_sdc stopped on them (STA-0341), so the base's
# file is copied.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
