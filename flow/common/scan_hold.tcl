# SI pins short of the hold margin at any corner
proc scan_hold_pins {margin} {
  lindex [hold_pins $margin 0] 0
}

# Endpoints short of the hold margin at any corner, as two lists: SI pins, and other pins with at least
# setup_floor ps of setup slack. The rest, and output ports, are left to hold repair.
proc hold_pins {margin setup_floor} {
  # A slack query invalidates the path ends, so the names are collected first.
  set names [lmap path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1] {get_full_name [$path_end pin]}]
  set scan {}
  set data {}
  set ports 0
  foreach pin_name $names {
    if {[get_pins -quiet $pin_name] eq ""} {
      incr ports
    } elseif {[string match */SI $pin_name]} {
      lappend scan $pin_name
    } elseif {[get_property [get_pins $pin_name] slack_max] >= $setup_floor} {
      lappend data $pin_name
    }
  }
  if {$ports > 0} {
    puts "hold_pins: $ports output ports short of the margin left to hold repair"
  }
  return [list $scan $data]
}

# one delay cell in front of each pin, on a net of its own
proc insert_hold_cells {pins cell prefix} {
  set index 0
  foreach pin_name $pins {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
}
