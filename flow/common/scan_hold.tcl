# SI pins short of the hold margin at any corner
proc scan_hold_pins {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin_name [get_full_name [$path_end pin]]
    if {[string match */SI $pin_name]} {
      lappend pins $pin_name
    }
  }
  return $pins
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
