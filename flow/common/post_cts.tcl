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

# hardened blocks
# The block's latency is the mean of its view's shortest and longest tree paths at the slow corner. Its
# clock pin goes on the tree net whose driver, with the wire to the pin, comes nearest the registers'
# median arrival less that latency.
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return {}
  }
  return $arrival
}

if {[llength $::block_clock_pins] > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(SCULPTOR_SDC)
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival ne {}} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  set view [open $::env(BLOCK_VIEW)]
  set text [read $view]
  close $view
  set paths [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  if {[llength $paths] != 6} {
    error "post_cts: no clock tree paths in $::env(BLOCK_VIEW)"
  }
  set block_latency [expr {([lindex $paths 2] + [lindex $paths 5]) / 2.0}]
  set target [expr {$median - $block_latency}]
  puts [format "post_cts: register median %.1f ps, block latency %.1f ps, tap target %.1f ps" \
    $median $block_latency $target]

  foreach entry $::block_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set pin_box [[$inst findITerm $::env(BLOCK_CLOCK_PIN)] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pending [list [$block findNet $net_name]]
    set best {}
    set best_error {}
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set driver {}
      foreach iterm [$current getITerms] {
        set cell [$iterm getInst]
        set master_name [[$cell getMaster] getName]
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
          foreach output [$cell getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      if {$driver eq {}} {
        continue
      }
      set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {[llength $driver_pin] != 1} {
        continue
      }
      set arrival [pin_arrival $driver_pin]
      if {$arrival eq {}} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDefUnits])}]
      set estimate [expr {$arrival + $distance * $::env(BLOCK_TAP_PS_PER_UM)}]
      set error [expr {abs($estimate - $target)}]
      if {$best_error eq {} || $error < $best_error} {
        set best $current
        set best_error $error
        set best_estimate $estimate
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "post_cts: no tap on $net_name for $inst_name"
    }
    [$inst findITerm $::env(BLOCK_CLOCK_PIN)] connect $best
    puts [format "post_cts: %s on %s, %.1f um away, about %.1f ps" $inst_name [$best getName] $best_distance \
      $best_estimate]
  }
}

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
repair_timing_helper
detailed_placement
