# Clock buffers that setup repair cloned
# Setup repair can clone a clock buffer that is held dont_touch only as a net (top runs 18 and 21 put the
# core reset synchronizer on clone_1_clk_trunk_north_free, 170 ps ahead of every other register). Each
# clone's loads go back to the buffer it was cloned from and the clone is removed. The names of the
# nets whose pins changed are returned, for routing again.
proc remove_clock_clones {block} {
  set nets {}
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} {
      continue
    }
    set clone_out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set clone_out $iterm
      }
    }
    if {$clone_out eq "" || [$clone_out getNet] eq "NULL" || [[$clone_out getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
      error "clock clones: [$inst getName] has no original $original_name"
    }
    set original_in {}
    set original_out {}
    foreach iterm [$original getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        set original_out [$iterm getNet]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        set original_in [$iterm getNet]
      }
    }
    set clone_in {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set clone_in [$iterm getNet]
      }
    }
    if {$original_out eq "" || $clone_in eq ""} {
      error "clock clones: [$inst getName] or $original_name is not connected"
    }
    set clone_net [$clone_out getNet]
    set loads 0
    foreach iterm [$clone_net getITerms] {
      if {$iterm eq $clone_out} {
        continue
      }
      $iterm disconnect
      $iterm connect $original_out
      incr loads
    }
    if {[llength [$clone_net getBTerms]]} {
      error "clock clones: [$inst getName] drives a port"
    }
    puts "clock clones: [$inst getName] removed, $loads loads back on [$original_out getName]"
    lappend nets [$original_out getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
    incr removed
    # Design repair can have fed the clone from the trunk by buffers of its own, which now drive nothing.
    set net $clone_in
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [lindex [$net getITerms] 0]
      set buffer [$driver getInst]
      if {[$driver getIoType] ne "OUTPUT" || ![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set input ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      puts "clock clones: [$buffer getName] fed only the clone and is removed"
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {$input eq ""} {
        break
      }
      set net $input
      lappend nets [$net getName]
    }
  }
  puts "clock clones: $removed removed"
  return $nets
}
