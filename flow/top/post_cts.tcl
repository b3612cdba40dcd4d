# SRAM clock pins join the register tree at the leaf buffer nearest to them
set block [ord::get_db_block]

proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net that feeds the nearest
# leaf. Hung on the leaf itself, a pin 60 um away came 74 ps after the leaf's registers at SS with
# 190 ps of slew, which the flow then paid for with hold buffers in front of the SRAM's data inputs.
set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$sram_buffer_master eq "NULL"} {
  error "post_cts: no master $::env(SRAM_CLOCK_BUFFER)"
}
set sram_buffer_index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set leaves [tree_leaves $root]
  if {[llength $leaves] == 0} {
    error "post_cts: no register leaf under $net_name for $inst_name/$pin_name"
  }
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    set location [driver_location $leaf]
    if {$location eq {}} {
      continue
    }
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed {}
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "POWER" \
            && [[$input getNet] getSigType] ne "GROUND"} {
          set feed [$input getNet]
        }
      }
    }
  }
  if {$feed eq {}} {
    error "post_cts: no net feeds the leaf [$best getName]"
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clkbuf_$sram_buffer_index"]
  set buffer_net [odb::dbNet_create $block "sram_clknet_$sram_buffer_index"]
  $buffer_net setSigType CLOCK
  incr sram_buffer_index
  set side [expr {$x < [[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * round(3.0 * [$block getDefUnits]) - ($side < 0 ? [$sram_buffer_master getWidth] : 0)}] \
    [expr {$y - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      $iterm connect $feed
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $buffer_net
    }
  }
  [$inst findITerm $pin_name] connect $buffer_net
  puts [format "post_cts: %s/%s on %s, fed from %s beside the leaf %s, %.1f um away" $inst_name $pin_name \
    [$buffer getName] [$feed getName] [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}
global_connect

# trunk balance
# The lanes' registers are reached at the lane pin's arrival plus the mean of the view's shortest and
# longest tree paths at the slow corner. Each round puts delay buffers in front of the trunk buffers of
# the earliest branch (a register leaf, or the four lane leaves together). A branch takes a buffer only
# where it then ends at most CLOCK_BALANCE_TOLERANCE after the latest branch, since every overshoot
# raises the level that all others must reach.
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return {}
  }
  return $arrival
}

# A register belongs to a branch when its clock net, or its gate's, is a tree net of a trunk leaf. The
# tree builder names those nets after the leaf's own net.
proc register_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set kind free
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
      set kind gated
    }
  }
  if {![string match *clk_trunk_* [$net getName]]} {
    return {}
  }
  return [trunk_region {*}[$inst getLocation]],$kind
}

proc branch_medians {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [pin_arrival [get_pins "[$inst getName]/CLK"]]
    set branch [register_branch $inst]
    if {$arrival ne {} && $branch ne {}} {
      dict lappend arrivals $branch $arrival
    }
  }
  set medians {}
  dict for {branch values} $arrivals {
    set values [lsort -real $values]
    dict set medians $branch [lindex $values [expr {[llength $values] / 2}]]
  }
  return $medians
}

# A delay buffer goes in front of a trunk buffer, where it drives that buffer's input alone.
proc delay_before {inst_name master index} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set input $iterm
    }
  }
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $master "${inst_name}_delay$index"]
  set buffer_net [odb::dbNet_create $block "${inst_name}_delay${index}_net"]
  $buffer_net setSigType CLOCK
  $input disconnect
  $input connect $buffer_net
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $buffer_net}]
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

set view [open $::env(BLOCK_VIEW)]
set text [read $view]
close $view
set paths [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
if {[llength $paths] != 6} {
  error "post_cts: no clock tree paths in $::env(BLOCK_VIEW)"
}
set block_latency [expr {([lindex $paths 2] + [lindex $paths 5]) / 2.0}]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set delays [dict map {branch cells} $::trunk_branches {expr 0}]
set ::clock_tree_built 1
read_sdc $::env(SCULPTOR_SDC)

# leaf balance
# Below one trunk leaf the tree builder left its leaf buffers up to 55 ps apart at SS (south-west free
# branch, trial of run 16 at this stage), and 75 ps after routing in run 15, where they set the worst
# setup path (bank writer FIFO to bank_write_data, 130 ps of skew). Each leaf buffer whose registers
# arrive early against the CLOCK_LEAF_PERCENTILE of its branch gets up to CLOCK_LEAF_MAX_STEPS delay
# buffers in front of it, one for each CLOCK_DELAY_STEP of the gap. The trunk balance below then
# aligns the branches.
source $::env(PROJECT_DIR)/flow/common/clock_sinks.tcl
source $::env(PROJECT_DIR)/flow/top/clock_split.tcl
clock_split

estimate_parasitics -placement
set leaf_arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_[0-9]+_(clk_trunk_.*)$} [$inst getName] -> branch]} {
    continue
  }
  set pins [registers_below [[$inst findITerm Y] getNet]]
  set arrivals [lmap pin $pins {pin_arrival $pin}]
  set arrivals [lsearch -all -inline -not -exact $arrivals {}]
  if {[llength $arrivals] > 0} {
    dict lappend leaf_arrivals $branch [list [$inst getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
set leaf_delays 0
dict for {branch leaves} $leaf_arrivals {
  set sorted [lsort -real -index 1 $leaves]
  set target [lindex $sorted [expr {$::env(CLOCK_LEAF_PERCENTILE) * ([llength $sorted] - 1) / 100}] 1]
  foreach leaf $sorted {
    lassign $leaf inst_name arrival
    set steps [expr {min($::env(CLOCK_LEAF_MAX_STEPS), int(($target - $arrival) / $::env(CLOCK_DELAY_STEP) + 0.5))}]
    for {set step 1} {$step <= $steps} {incr step} {
      delay_before $inst_name $delay_master leaf$step
      incr leaf_delays
    }
  }
  puts [format "post_cts: leaves of %s from %.1f to %.1f ps, target %.1f ps" $branch \
    [lindex $sorted 0 1] [lindex $sorted end 1] $target]
}
puts "post_cts: $leaf_delays delay buffers in front of early leaf buffers"

for {set round 0} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set lane_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLOCK_MASTERS)} {
      lappend lane_arrivals [pin_arrival [get_pins "[$inst getName]/$::env(BLOCK_CLOCK_PIN)"]]
    }
  }
  set arrival [dict create lanes [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals] + $block_latency}]]
  set arrival [dict merge $arrival [branch_medians]]
  puts [format "post_cts: round %d, lane pins %s ps, view %.1f ps, register medians %s, delays %s" $round \
    [join [lmap value $lane_arrivals {format %.1f $value}] " "] $block_latency \
    [join [dict map {branch value} $arrival {format %.1f $value}] " "] $delays]
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set earliest lanes
  dict for {branch value} $arrival {
    if {$value < [dict get $arrival $earliest]} {
      set earliest $branch
    }
  }
  set gap [expr {$latest - [dict get $arrival $earliest]}]
  if {$gap < $::env(CLOCK_DELAY_STEP) - $::env(CLOCK_BALANCE_TOLERANCE) || $round == $::env(CLOCK_BALANCE_ROUNDS)} {
    break
  }
  set steps [expr {max(1, int(($gap + $::env(CLOCK_BALANCE_TOLERANCE)) / $::env(CLOCK_DELAY_STEP)))}]
  for {set step 0} {$step < $steps} {incr step} {
    dict incr delays $earliest
    foreach inst_name [dict get $::trunk_branches $earliest] {
      delay_before $inst_name $delay_master [dict get $delays $earliest]
    }
  }
}
detailed_placement
# The delay buffers join the supplies here; run 15 left 14 of them on no supply net.
global_connect

# The trunk, its delay buffers and the tree's buffers are frozen from here on. Repair after the tree swapped
# the west trunk's buffers to SLVT, which made lanes 0 and 1 arrive 24 ps ahead of lanes 2 and 3. The gates
# stay free, since repair buffers their enables, and ICG cells are barred from sizing anyway.
set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clk_trunk_|clkbuf_|clkload|sram_clkbuf_)} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
# The resizer's gate cloning took the north free leaf buffer for all that (clone_1_clk_trunk_north_free
# in run 18), and its clone drove the core reset synchronizer 170 ps ahead of the other registers. The
# clock nets are held as well.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "post_cts: $clock_cells clock cells and $clock_nets clock nets set dont_touch"

# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SCULPTOR_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# The delay cells are barred from synthesis and placement with the other weak cells. Hold repair
# takes them, because one delay cell does the work of several small buffers in front of an SRAM input.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# The constraints hold test_mode at 0, and design repair leaves a constant net alone: its port net
# kept 1,382 ps of slew to the end in run 15. The case is lifted for design repair only.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper
detailed_placement
