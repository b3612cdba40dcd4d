source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/edge_pins.tcl
source $::env(PROJECT_DIR)/eco/cell_changes.tcl
source $::env(PROJECT_DIR)/eco/estimates.tcl

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  foreach pattern $::env(ECO_PORTS) {
    set ports [get_ports $pattern]
    foreach {kind corner} {max slow min fast} {
      set inward [lindex [timing_paths -path_delay $kind -from $ports -corner $corner] 0 0]
      set outward [lindex [timing_paths -path_delay $kind -to $ports -corner $corner] 0 0]
      puts [format "eco %s, %s: worst %s slack from %s %s ps, to %s %s ps" $when $corner \
        [expr {$kind eq "max" ? "setup" : "hold"}] $pattern $inward $pattern $outward]
    }
    if {$when in {base revision}} {
      report_checks -path_delay max -from $ports -corner slow -fields {cap slew fanout}
      report_checks -path_delay max -to $ports -corner slow -fields {cap slew fanout}
    }
  }
}

# {slack {iterm or bterm ...}} of each path that find_timing_paths gives, read at once: the next timing
# query invalidates its path ends.
proc timing_paths {args} {
  set block [ord::get_db_block]
  set paths {}
  foreach path_end [find_timing_paths {*}$args] {
    set terms {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        lappend terms $iterm
      } else {
        lappend terms [$block findBTerm [get_full_name $pin]]
      }
    }
    lappend paths [list [format %.1f [sta::time_sta_ui [$path_end slack]]] $terms]
  }
  return $paths
}

# The cells that a port net reaches through buffers and inverters, in either direction.
proc port_cells {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inputs {}
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} {
          continue
        }
        if {[$other isInputSignal]} {
          lappend inputs $other
        } elseif {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        lappend nets [[lindex $inputs 0] getNet] [[lindex $outputs 0] getNet]
      } else {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

# endpoint pins of the paths that find_timing_paths gives, one path each
proc end_pins {args} {
  set pins {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [$path_end pin]
  }
  return [lsort -unique $pins]
}

# With ECO_REPAIR_SCOPE = ports only the failing paths through the revision's ports are repaired. Every
# other endpoint that fails the check (max for setup, min for hold) is cut from it for the round, and the
# cut endpoints are returned.
proc cut_outside_ports {kind margin} {
  if {$::env(ECO_REPAIR_SCOPE) ne "ports"} {
    return {}
  }
  set ports [get_ports $::env(ECO_PORTS)]
  set scope {}
  foreach direction {-from -to} {
    foreach pin [end_pins -path_delay $kind $direction $ports -slack_max $margin] {
      dict set scope $pin 1
    }
  }
  set others {}
  foreach pin [end_pins -path_delay $kind -slack_max $margin] {
    if {![dict exists $scope $pin]} {
      lappend others $pin
    }
  }
  set check [expr {$kind eq "max" ? "-setup" : "-hold"}]
  if {[llength $others]} {
    set_false_path $check -to $others
  }
  puts "eco: $check repair on [dict size $scope] endpoints of the revision's ports, [llength $others] others left"
  return $others
}

proc restore_cut {check pins} {
  if {[llength $pins]} {
    unset_path_exceptions $check -to $pins
  }
}

# {xmin ymin xmax ymax} in database units around the reached cells and the named pins, grown by margin
# and kept inside the die
proc pin_region {reached names margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  dict for {name inst} $reached {
    lappend boxes [$inst getBBox]
  }
  foreach name $names {
    lappend boxes [[$block findBTerm $name] getBBox]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
}

# routed signal nets, clock nets aside, with a guide that overlaps the region
proc nets_crossing {block region} {
  lassign $region x0 y0 x1 y1
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# guides of the routed nets cleared, so that the router takes only the nets without wires; returns the
# count of nets left to route
proc clear_routed_guides {block} {
  set guided 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[llength [$net getGuides]]} {
      incr guided
    }
  }
  return $guided
}

# Nets that a route attempt released lost their guides with the routed nets'. Every net's guides are
# written before they are cleared (ECO_GUIDES), and read back for a release. A global route in the
# router's session instead took run 18's revision past 23 GB, from the router's 19 GB, and the kernel
# stopped it. A released net still without a guide stops the round.
proc guide_released {nets} {
  set block [ord::get_db_block]
  read_guides $::env(ECO_GUIDES)
  puts "eco: [clear_routed_guides $block] nets to route after the release"
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      error "eco: released net [$net getName] has no guide in $::env(ECO_GUIDES)"
    }
  }
}

# The signal nets, clock nets aside, that the router's report names in a violation lose their wires and
# get their guides back. Returns the released nets.
proc release_violation_nets {block report} {
  if {![file exists $report]} {
    error "eco: no route report $report to release nets from"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set released {}
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: the route report names net $name, which is not in the design"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend released $net
  }
  return $released
}

# A guide file in which the nets named in the dict take their guides from the second file.
proc read_guide_blocks {path} {
  set blocks {}
  set channel [open $path]
  set name ""
  set lines {}
  while {[gets $channel line] >= 0} {
    if {$line eq "("} {
      set lines {}
    } elseif {$line eq ")"} {
      dict set blocks $name $lines
    } elseif {[regexp {^-?[0-9]} $line]} {
      lappend lines $line
    } elseif {$line ne ""} {
      set name $line
    }
  }
  close $channel
  return $blocks
}

proc merge_guides {base_path other_path names out_path} {
  set base [read_guide_blocks $base_path]
  set other [read_guide_blocks $other_path]
  set taken 0
  set channel [open $out_path w]
  dict for {name lines} $base {
    if {[dict exists $names $name] && [dict exists $other $name]} {
      set lines [dict get $other $name]
      incr taken
    }
    puts $channel $name
    puts $channel "("
    puts $channel [join $lines "\n"]
    puts $channel ")"
  }
  dict for {name lines} $other {
    if {[dict exists $names $name] && ![dict exists $base $name]} {
      puts $channel $name
      puts $channel "("
      puts $channel [join $lines "\n"]
      puts $channel ")"
      incr taken
    }
  }
  close $channel
  puts "eco: guides of $taken of [dict size $names] nets without wires taken from $other_path"
}

proc is_iterm {term} {
  return [string match *dbITerm* $term]
}

if {[env_var_equals ECO_RESUME_ROUTE 1]} {
  read_db $::env(OBJECTS_DIR)/eco_groute.odb
  set block [ord::get_db_block]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
} else {
  # base database
  # ASAP7 has one set of extraction rules, so sign-off's SPEF of every corner holds the same wires. The
  # flow's own extraction stands in where sign-off has not run on this base.
  read_db $::env(ECO_BASE).odb
  set block [ord::get_db_block]
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {corner signoff_corner} $::env(ECO_CORNER_NAMES) {
    set spef $::env(ECO_PARASITICS)/$signoff_corner.spef
    if {![file exists $spef]} {
      set spef $::env(ECO_BASE).spef
    }
    puts "eco: corner $corner reads $spef"
    read_spef -corner $corner $spef
    dict set ::eco_spefs $corner $spef
  }

  # The port budgets count from the built tree's mean arrival, which the SDC measures as it is read.
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)

  set_propagated_clock [all_clocks]
  report_slack base

  # frozen clock tree
  # Every cell with a pin on a clock net is held: buffers, the macros' and the registers' clock pins. A
  # held clock gate stopped setup repair when it buffered the gate's enable net (ODB-0370 on run 18's
  # revision, in both rounds). The gates are left free, since every ICG master is barred from use, and
  # the count below fails the round if one is resized or moved. Held registers stopped every setup round
  # of run 26's round at its first move (RSZ-3006, a buffer in front of a held register's D pin), so the
  # registers are left free in the same way, their masters barred from use, and so are the macros and
  # lanes, which have no other master and do not move.
  set register_masters {DFF* SDF* DHL* DLL* ASYNC_DFF*}
  set_dont_use [get_lib_cells [lmap pattern $register_masters {string cat $pattern _ASAP7_75t_*}]]
  set held_cells 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set register 0
      foreach pattern $register_masters {
        if {[string match $pattern $master_name]} {
          set register 1
        }
      }
      if {$register || [string match ICG* $master_name] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held_cells
      }
    }
  }
  puts "eco: $held_cells cells on clock nets held"

  set cells_before [cell_snapshot $block]
  set standard_cells [llength [standard_cells $cells_before]]
  set budget [expr {int(floor($::env(ECO_BUDGET_PCT) / 100.0 * $standard_cells))}]
  puts "eco: $standard_cells standard cells, budget $budget cells ($::env(ECO_BUDGET_PCT)%)"

  remove_fillers
  source $::env(FASTROUTE_TCL)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }

  # pins moved by the revision
  # They go on the named edge beside the cells that they reach through buffers and inverters.
  set moved_pins {}
  if {$::env(ECO_MOVE_PINS) ne ""} {
    set names [ports_matching $::env(ECO_MOVE_PINS)]
    set reached {}
    foreach name $names {
      foreach inst [port_cells [[$block findBTerm $name] getNet]] {
        dict set reached [$inst getName] $inst
      }
    }
    set dbu [expr {double([$block getDefUnits])}]
    set die [$block getDieArea]
    set ys {}
    dict for {name inst} $reached {
      lappend ys [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
    }
    set centre [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # ECO_PIN_TRACKS tracks of the coarser layer a pin. At three, run 18's revision stood its 90 pins
    # within 8.6 um of the corner, and its route left 209 violations where their nets leave it.
    set layers $::env(ECO_PIN_LAYERS)
    set pitch 0.0
    foreach layer_name $layers {
      set pitch [expr {max($pitch, [[[ord::get_db_tech] findLayer $layer_name] getPitch] / $dbu)}]
    }
    set span [expr {$::env(ECO_PIN_TRACKS) * $pitch * ceil(double([llength $names]) / [llength $layers])}]
    set margin 2.0
    set low [expr {max($margin, $centre - $span / 2)}]
    set high [expr {min([$die yMax] / $dbu - $margin, $low + $span)}]
    puts [format "eco: %d pins of {%s} to the %s edge from %.2f to %.2f um, beside %d cells at y %.2f um on average" \
      [llength $names] $::env(ECO_MOVE_PINS) $::env(ECO_PIN_EDGE) $low $high [dict size $reached] $centre]
    place_edge_pins $names $::env(ECO_PIN_EDGE) $layers $low $high
    set moved_pins $names
    foreach name $names {
      set net [[$block findBTerm $name] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }

    # The router does not rip up wires that it is not asked to route, so the signal nets whose base
    # guides cross the region between the new pins and the cells that they reach are routed again with
    # them. The region is the box of those cells and the pins, ECO_RELEASE_MARGIN um wider on each side.
    # An empty ECO_RELEASE_MARGIN releases none: on run 18 the 3,516 nets of that box held 4,544
    # violations from the route's 4th iteration on (record 2026-12-26-revision-run18).
    if {$::env(ECO_RELEASE_MARGIN) ne ""} {
      set region [pin_region $reached $names [expr {round($::env(ECO_RELEASE_MARGIN) * $dbu)}]]
      set corner_nets [nets_crossing $block $region]
      foreach net $corner_nets {
        odb::dbWire_destroy [$net getWire]
      }
      puts [format "eco: %d signal nets crossing the pins' region (%.2f %.2f %.2f %.2f um) released" \
        [llength $corner_nets] {*}[lmap v $region {expr {$v / $dbu}}]]
    }
  }

  # timing repair
  # The router routes only nets without wires, so this round routes the moved pins' nets alone. Repair
  # estimates the nets that it changes from placement, because the guides stored with the base miss pins
  # on some nets (RSZ-0074 on rebuffering).
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_pins.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  est::set_parasitics_src placement

  # The moved pins' nets are estimated for their new pins (estimate_changed_nets).
  set changed_nets {}
  foreach name $moved_pins {
    lappend changed_nets [[[$block findBTerm $name] getNet] getName]
  }
  # slow clock sinks behind long wires
  # The tree builder hangs some registers on a long net of the tree, whose wire sets their slew, and a
  # wire's share of the slew does not shrink at the faster corners. With ECO_CLOCK_SPLIT_SLEW (ps, at the
  # slow corner on the base's extraction), every clock gate and register pin over it whose slew exceeds
  # its driver's by more than ECO_CLOCK_SPLIT_WIRE ps, and which lies more than CLOCK_SPLIT_DIAMETER from
  # the driver, marks its net. The net's clock gate and register pins are then split off behind leaf
  # buffers at their middle (flow/top/clock_split.tcl), while its buffers and the tree below them stay on
  # it. Slow pins whose slew is mostly the driver's own are left, since that share shrinks at TT. The split
  # comes after the global route above, whose routing of new nets drops the extraction of every other
  # net, and the split nets and the buffers' new nets are estimated from placement. The new buffers count
  # as added cells, and the moved pins' cells as rewired. Only the closure round sets it, since a revision
  # keeps its base's tree.
  set split_buffers {}
  set split_sinks {}
  if {[env_var_exists_and_non_empty ECO_CLOCK_SPLIT_SLEW]} {
    source $::env(PROJECT_DIR)/flow/top/clock_split.tcl
    set ::clock_split_index 0
    set ::clock_split_buffers {}
    set split_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
    set reach [expr {$::env(CLOCK_SPLIT_DIAMETER) * [$block getDefUnits]}]
    set slow_nets {}
    set split_nets {}
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
      if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SPLIT_SLEW)} {
        continue
      }
      set net [$iterm getNet]
      dict set slow_nets [$net getName] 1
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        lassign [$inst getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        set driver_slew [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slew_max]
        if {$distance > $reach && $slew - $driver_slew > $::env(ECO_CLOCK_SPLIT_WIRE) && [$net getName] ni $split_nets} {
          lappend split_nets [$net getName]
          puts [format "eco: clock net %s: %s at %.1f ps against %.1f ps at its driver, %.1f um away" \
            [$net getName] [$inst getName] $slew $driver_slew [expr {double($distance) / [$block getDefUnits]}]]
        }
      }
    }
    puts "eco: [dict size $slow_nets] clock nets with clock gate or register pins over\
      $::env(ECO_CLOCK_SPLIT_SLEW) ps, [llength $split_nets] of them with such a pin behind a long wire"
    foreach name $split_nets {
      set net [$block findNet $name]
      set pins [llength [$net getITerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
          lappend split_sinks [[$iterm getInst] getName]
        }
      }
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set added [clock_split_net $net $split_master 1]
      $net setDoNotTouch $held
      puts "eco: clock net $name, $pins pins, $added leaf buffers"
    }
    set split_buffers $::clock_split_buffers
    foreach name $split_buffers {
      set output [[[$block findInst $name] findITerm Y] getNet]
      $output setDoNotTouch 1
      lappend changed_nets [$output getName]
    }
    lappend changed_nets {*}$split_nets
    puts "eco: clock sinks split off [llength $split_nets] nets behind [llength $split_buffers]\
      $::env(CLOCK_LEAF_BUFFER): [lsort $split_nets]"
  }
  if {[llength $changed_nets]} {
    puts "eco: [estimate_changed_nets $block $changed_nets] nets changed outside repair estimated from placement"
  }
  report_slack "pins moved"

  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  set buffer_percent [expr {100.0 * $budget / [llength [$block getInsts]]}]
  # Removed buffers would count against the frozen placement, so none is taken out. Setup is repaired in
  # two rounds: the moved pins' nets are estimated again only once the first round has begun.
  # A stop inside setup repair (an error on a held cell) leaves what the round did by then, as for hold.
  proc repair_setup_round {round buffer_percent} {
    set cut [cut_outside_ports max $::env(ECO_SETUP_MARGIN)]
    if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
        -max_buffer_percent $buffer_percent} message]} {
      puts "eco: setup repair round $round stopped: $message"
    }
    restore_cut -setup $cut
  }
  # The moved pins' nets are long, and routed without repair one reached 405.6 ps of slew at its register
  # (run 18's revision, record 2026-12-26-revision-reroute), so slew and capacitance are repaired first.
  # The registers sit on clock nets and are held, and the repair stops with RSZ-3006 at the first net
  # that it would buffer in front of one (run 26: u_scale_queue.sb_data[7]/D); what it did by then stands.
  if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose} \
      message]} {
    puts "eco: design repair stopped: $message"
  }
  repair_setup_round 1 $buffer_percent
  repair_setup_round 2 $buffer_percent

  # Hold repair has stopped on a driver whose loads it had already moved (RSZ-3009, in its first pass on
  # run 18's revision). What it did by then stands, the stop is reported, and it is run again, up to
  # ECO_HOLD_PASSES times in all.
  set cut [cut_outside_ports min $::env(ECO_HOLD_MARGIN)]
  for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
    if {![catch {repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
        -max_buffer_percent $buffer_percent} message]} {
      break
    }
    puts "eco: hold repair pass $pass stopped: $message"
  }
  restore_cut -hold $cut
  # Hold repair took run 18's ingress setup from +54 to -4 ps in spite of its setup margin, so setup is
  # repaired once more after it.
  report_slack "hold repaired"
  repair_setup_round 3 $buffer_percent
  report_slack repaired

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
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # budget
  set cells_after [cell_snapshot $block]
  set changes [compare_cells $cells_before $cells_after]
  set changed [llength [dict get $changes changed]]
  puts [format "eco: %d added, %d removed, %d resized, %d moved, %d changed of %d standard cells (%.2f%%, budget %d)" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] \
    [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
    $changed $standard_cells [expr {100.0 * $changed / $standard_cells}] $budget]
  if {$changed > $budget} {
    error "eco: $changed changed cells over the budget of $budget, no revision written"
  }
  set clock_changed [lmap name [dict get $changes clock] {
    if {$name in $split_buffers || $name in $split_sinks} {
      continue
    }
    set name
  }]
  if {[llength $clock_changed]} {
    error "eco: clock cells changed: [lrange $clock_changed 0 9]"
  }

  # nets to route again
  set changed_nets [dict get $changes nets]
  set unrouted 0
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: wires removed from $unrouted nets"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

  # The database before detailed routing is kept, so that the route can be run again alone from it
  # (ECO_RESUME_ROUTE = 1).
  write_db $::env(OBJECTS_DIR)/eco_groute.odb
  if {[env_var_equals ECO_STOP_BEFORE_ROUTE 1]} {
    puts "eco: stopped before the detailed route, as asked"
    exit
  }
}

# detailed route of the nets without wires, with the flow's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The base keeps the guides of every net. Only the nets without wires keep them here, so that the
# router has those alone to route. Its first pass still loads every net's wires: at the top it passed
# 12 GB at one and two threads with every guide kept, and on the lane, with three nets to route, it
# reached 10.7 GB at a tenth of the pass.
# With ECO_ROUTE_GUIDES, the nets without wires take their guides from a global route of the whole design
# (eco/full_guides.tcl); kept nets keep the base's.
set ::env(ECO_GUIDES) $::env(OBJECTS_DIR)/eco_all.guide
write_guides $::env(ECO_GUIDES)
if {[env_var_exists_and_non_empty ECO_ROUTE_GUIDES]} {
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      dict set unwired [$net getName] 1
    }
  }
  merge_guides $::env(ECO_GUIDES) $::env(ECO_ROUTE_GUIDES) $unwired $::env(OBJECTS_DIR)/eco_merged.guide
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $::env(OBJECTS_DIR)/eco_merged.guide
  set ::env(ECO_GUIDES) $::env(OBJECTS_DIR)/eco_merged.guide
}
# ECO_ROUTE_SIGNALS = 1 takes the wires off every signal net, clock nets aside, so that the router may
# move any of them along its guides; otherwise it routes the nets without wires among kept wires, which
# it does not rip up.
if {[env_var_equals ECO_ROUTE_SIGNALS 1]} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "eco: wires taken off $taken signal nets, clock nets kept"
}
puts "eco: [clear_routed_guides $block] nets to route"
set_thread_count $::env(ECO_ROUTE_THREADS)
source $::env(PROJECT_DIR)/flow/common/route_retries.tcl
take_off_dont_touch $block eco
# The router does not rip up the wires that it keeps. After each route the nets named in its violations,
# kept or new, are released and routed again with their guides, up to ECO_VIOLATION_ROUNDS times.
for {set round 0} {1} {incr round} {
  if {![route_with_access_retries $block $route_args $::env(ECO_ACCESS_RETRIES) eco guide_released]} {
    error "eco: the detailed route stopped on pins without access $::env(ECO_ACCESS_RETRIES) times, no revision written"
  }
  set left [drt::detailed_route_num_drvs]
  puts "eco: route round $round left $left routing violations"
  if {$left == 0 || $round >= $::env(ECO_VIOLATION_ROUNDS)} {
    break
  }
  file copy -force $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(REPORTS_DIR)/eco_route_drc_round$round.rpt
  set released [release_violation_nets $block $::env(REPORTS_DIR)/eco_route_drc.rpt]
  if {[llength $released] == 0} {
    puts "eco: the violations name no signal net to release"
    break
  }
  guide_released $released
  puts "eco: route round [expr {$round + 1}] on [llength $released] nets released from the violations"
}
puts "eco: [drt::detailed_route_num_drvs] routing violations left"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

# revision
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
report_slack revision
