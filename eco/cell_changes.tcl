# name -> {master type location orient clock_driver {pin net ...} {clock pin net ...}}
# Fill, taps and decaps (spacer and well-tap classes) are left out: they carry no logic.
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set pins {}
    set clock_pins {}
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend pins [[$iterm getMTerm] getName] [$net getName]
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_pins [[$iterm getMTerm] getName] [$net getName]
        if {[$iterm isOutputSignal]} {
          set clock_driver 1
        }
      }
    }
    dict set cells [$inst getName] [list [$master getName] $type [$inst getLocation] [$inst getOrient] \
      $clock_driver $pins $clock_pins]
  }
  return $cells
}

proc standard_cells {cells} {
  set names {}
  dict for {name cell} $cells {
    if {[lindex $cell 1] ne "BLOCK"} {
      lappend names $name
    }
  }
  return $names
}

# clock net -> sorted {instance/pin ...}
proc clock_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# nets on the pins whose net differs, before and after
# A cell that keeps its master and place only needs the nets of its rewired pins routed again; its scan
# enable and clock nets keep their wires.
proc rewired_nets {old_pins pins} {
  set nets {}
  foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {$old_net ne $net} {
      lappend nets {*}[lsearch -all -inline -not -exact [list $old_net $net] ""]
    }
  }
  return $nets
}

# Returns lists of standard cells (added, removed, resized, moved, and changed for any of these),
# of clock cells and macros that differ in any way, and of the signal nets on every changed cell. A
# clock gate whose enable or scan input alone is rewired (a repair buffer on its enable net) keeps its
# clock pins and is not a clock change.
proc compare_cells {before after} {
  set result [dict create added {} removed {} resized {} moved {} changed {} clock {} macros {} nets {}]
  dict for {name cell} $after {
    lassign $cell master type location orient clock_driver pins clock_pins
    set kinds {}
    set rewired 0
    if {![dict exists $before $name]} {
      lappend kinds added
    } else {
      lassign [dict get $before $name] old_master old_type old_location old_orient old_clock old_pins old_clock_pins
      if {$master ne $old_master} {
        lappend kinds resized
      }
      if {$location ne $old_location || $orient ne $old_orient} {
        lappend kinds moved
      }
      set rewired [expr {$pins ne $old_pins}]
      if {[llength $kinds]} {
        dict lappend result nets {*}[dict values $old_pins]
      } elseif {$rewired} {
        dict lappend result nets {*}[rewired_nets $old_pins $pins]
      }
      if {$rewired && $clock_pins eq $old_clock_pins && $type ne "BLOCK"} {
        set rewired 0
      }
      set clock_driver [expr {$clock_driver || $old_clock}]
    }
    if {![llength $kinds] && !($rewired && $clock_driver)} {
      continue
    }
    if {$type eq "BLOCK"} {
      dict lappend result macros $name
      continue
    }
    if {$clock_driver} {
      dict lappend result clock $name
    }
    foreach kind $kinds {
      dict lappend result $kind $name
    }
    if {[llength $kinds]} {
      dict lappend result changed $name
      dict lappend result nets {*}[dict values $pins]
    }
  }
  dict for {name cell} $before {
    if {[dict exists $after $name]} {
      continue
    }
    if {[lindex $cell 1] eq "BLOCK"} {
      dict lappend result macros $name
    } else {
      dict lappend result removed $name
      dict lappend result changed $name
      if {[lindex $cell 4]} {
        dict lappend result clock $name
      }
    }
    dict lappend result nets {*}[dict values [lindex $cell 5]]
  }
  dict set result nets [lsort -unique [dict get $result nets]]
  return $result
}
