# Clock arrival at every register and SRAM clock pin, as the mean of early and late arrival, with the
# tree's wires on M5. Extracted wires are read from ARRIVALS_SPEF when it is given.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ARRIVALS_ODB) 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(SCULPTOR_SDC)
set_wire_rc -clock -layer M5
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
  read_spef $::env(ARRIVALS_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# A register is gated when a clock gate lies between it and the clock port.
proc behind_gate {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
}

proc summary {name values} {
  set values [lsort -real $values]
  puts [format "clock_arrivals: %-9s %5d pins, min %.1f, median %.1f, max %.1f ps" $name [llength $values] \
    [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

set groups [dict create free {} gated {} sram {}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    set pin_name CLK
  } elseif {$master in $::env(SRAM_MASTERS)} {
    set pin_name $::env(SRAM_CLOCK_PINS)
  } else {
    continue
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  if {$pin_name ne "CLK"} {
    set group sram
  } elseif {[behind_gate [[$inst findITerm CLK] getNet]]} {
    set group gated
  } else {
    set group free
  }
  dict lappend groups $group $arrival
}

set all [concat {*}[dict values $groups]]
summary free [dict get $groups free]
summary gated [dict get $groups gated]
summary sram [dict get $groups sram]
summary registers [concat [dict get $groups free] [dict get $groups gated]]
summary all $all
set total 0.0
foreach arrival $all {
  set total [expr {$total + $arrival}]
}
puts [format "clock_arrivals: skew %.1f ps, mean %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [expr {$total / [llength $all]}]]
