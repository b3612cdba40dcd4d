# The constraints source their parts by paths from the project's root, so the session runs there
# and the paths it is given are made absolute first.
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_OUT} {
  if {[info exists ::env($name)] && $::env($name) ne "" && [file pathtype $::env($name)] eq "relative"} {
    set ::env($name) [file join [pwd] $::env($name)]
  }
}
cd [file dirname [file dirname [file normalize [info script]]]]

set lane_master sculptor_lane
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# The top's and the lane's final netlists at one corner, with the lane's SPEF read once for each
# instance. An error ends the caller's session.
proc read_flat_design {corner} {
  global lane_master lanes

  # The ASAP7 libraries hold timing groups on output ports, which draw one warning each.
  suppress_msg 1212
  foreach library $::env(FLAT_[string toupper $corner]_LIBS) {
    read_liberty $library
  }

  # netlists
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -no_black_boxes sculptor
  set found {}
  foreach cell [get_cells -quiet u_lane*] {
    lappend found [get_full_name $cell]
  }
  set found [lsort $found]
  if {$found ne $lanes} {
    error "lane instances are {$found}, expected {$lanes}"
  }
  foreach lane $lanes {
    set master [get_property [get_cells $lane] ref_name]
    if {$master ne $lane_master} {
      error "$lane is an instance of $master, not $lane_master"
    }
  }
  puts "flat: [llength [get_cells -hierarchical *]] instances, lanes $lanes"

  # parasitics
  foreach file [list $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
    if {![file isfile $file] || ![file readable $file]} {
      error "no SPEF at $file"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }

  # Input ports and pins that drive no load have nothing to annotate, so only loaded drivers count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unparsed parasitic annotation report"
  }
  set unannotated {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "none"} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      error "unannotated driver $name is neither a port nor a pin"
    }
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
      lappend unannotated $name
    }
  }
  puts "flat: $listed unannotated drivers, [llength $unannotated] of them loaded, $partial partially annotated"
  if {[llength $unannotated] || $partial} {
    error "[llength $unannotated] loaded drivers without parasitics and $partial partially annotated, first [lrange $unannotated 0 4]"
  }
}

# The mode's constraints as sign-off reads them, on the built tree. The derates must come from the
# constraints, so none is added here. Those read are written back, and each one missing is returned
# as a pair of its scope (cells and nets, or an SRAM) and its message.
proc read_flat_constraints {mode written} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC_DIR)/sculptor.$mode.sdc
  set_propagated_clock [all_clocks]

  write_sdc -no_timestamp $written
  set handle [open $written]
  set derates [regexp -all -inline -line {^set_timing_derate.*$} [read $handle]]
  close $handle
  set missing {}
  foreach {side factor} {early 0.9500 late 1.0500} {
    if {"set_timing_derate -$side $factor" ni $derates} {
      lappend missing [list global "constraints carry no 5% $side derate on cells and nets"]
    }
  }
  puts "flat: derates [join $derates {; }]"

  # SRAMs have typical views only, so each one used needs its doubled derate.
  foreach library [get_libs *] {
    if {[string match asap7sc7p5t* [get_name $library]]} {
      continue
    }
    foreach cell [get_lib_cells -quiet [get_name $library]/*] {
      set name [get_name $cell]
      if {![llength [get_cells -quiet -hierarchical -filter "ref_name==$name" *]]} {
        continue
      }
      foreach {side factor} {early 0.9000 late 1.1000} {
        set pattern [format {set_timing_derate -cell_delay -%s %s \[get_lib_cells \{[^/]+/%s\}\]} $side $factor $name]
        if {![regexp $pattern $derates]} {
          lappend missing [list $name "constraints carry no 10% $side derate on the typical-only $name"]
        }
      }
    }
  }
  return $missing
}

# Checks the inputs named in the environment before a session starts.
proc flat_inputs {names} {
  set missing {}
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      lappend missing "$name is not set"
    } elseif {[string match *_LIBS $name] || [string match FLAT_OUT $name]} {
      continue
    } elseif {![file isfile $::env($name)] || ![file readable $::env($name)]} {
      lappend missing "no [expr {[string match *SPEF $name] ? {SPEF} : {netlist}}] at $::env($name)"
    }
  }
  return $missing
}
