# SRAM clock pins join the tree beside the clock leaf nearest to them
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
      if {[regexp {^(BUF|INV|HB|ICG)} $master_name]} {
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

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm CLK] getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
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
      set input [clock_input [$iterm getInst]]
      if {$input ne "NULL"} {
        set feed $input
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

# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SCULPTOR_SDC)
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/lane/tree_balance.tcl
report_clock_skew -setup
report_clock_skew -hold

# The gate enables now reach every clone, and the scan enable tree is new.
repair_design_helper

# The delay cells are barred from synthesis and placement with the other weak cells. Hold repair
# takes them, because one delay cell does the work of several small buffers in front of an SRAM input.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
