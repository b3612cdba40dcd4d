# leaf buffer sizing
# The tree builder's leaf buffers are all BUFx16f, and the registers below some of them come 30 ps
# ahead of the rest. Each leaf buffer whose registers arrive more than CLOCK_BALANCE_TOLERANCE ps
# from the CLOCK_BALANCE_PERCENTILE of all leaf buffers is given the size from CLOCK_BALANCE_SIZES
# that comes nearest, as long as the slew at the clock pins it drives stays within
# CLOCK_BALANCE_MAX_SLEW at SS.
# replace_cell drops the placement parasitics of the cell's nets, so each size is judged without
# them, corrected by the difference that the present size shows with and without them, and the
# parasitics are estimated again before the next buffer is judged.
source $::env(PROJECT_DIR)/flow/common/clock_sinks.tcl

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc max_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
}

set leaf_buffers {}
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set registers [registers_below $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $registers] > 0} {
    lappend leaf_buffers [list [get_cells [[[$net getFirstOutput] getInst] getName]] $registers $loads]
  }
}

set arrivals [lsort -real [lmap leaf $leaf_buffers {mean_arrival [lindex $leaf 1]}]]
set target [lindex $arrivals [expr {$::env(CLOCK_BALANCE_PERCENTILE) * ([llength $arrivals] - 1) / 100}]]
puts [format "tree_balance: %d leaf buffers from %.1f to %.1f ps, target %.1f ps" [llength $leaf_buffers] \
  [lindex $arrivals 0] [lindex $arrivals end] $target]
set sizes $::env(CLOCK_BALANCE_SIZES)
set resized 0
set stale 0
foreach leaf $leaf_buffers {
  lassign $leaf cell registers loads
  if {$stale} {
    estimate_parasitics -placement
    set stale 0
  }
  set arrival [mean_arrival $registers]
  if {abs($arrival - $target) <= $::env(CLOCK_BALANCE_TOLERANCE)} {
    continue
  }
  set stale 1
  set present [get_property $cell ref_name]
  set slew [max_slew $loads]
  replace_cell $cell [lindex [lsearch -all -inline -not -exact $sizes $present] 0]
  replace_cell $cell $present
  set arrival_bias [expr {$arrival - [mean_arrival $registers]}]
  set slew_bias [expr {$slew - [max_slew $loads]}]
  set best $present
  set best_error [expr {abs($arrival - $target)}]
  foreach size $sizes {
    replace_cell $cell $size
    set error [expr {abs([mean_arrival $registers] + $arrival_bias - $target)}]
    if {$error < $best_error && [max_slew $loads] + $slew_bias <= $::env(CLOCK_BALANCE_MAX_SLEW)} {
      set best $size
      set best_error $error
    }
  }
  replace_cell $cell $best
  if {$best ne $present} {
    incr resized
  }
}
estimate_parasitics -placement
set arrivals [lsort -real [lmap leaf $leaf_buffers {mean_arrival [lindex $leaf 1]}]]
puts [format "tree_balance: %d resized, leaf buffers from %.1f to %.1f ps" $resized [lindex $arrivals 0] \
  [lindex $arrivals end]]
