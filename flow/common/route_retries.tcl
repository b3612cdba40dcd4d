# detailed route that survives a pin without access point
# The router can stop on a pin without access point (DRT-1231) of a flop that the round did not touch.
# The nets on the pins that it names lose their wires and the route is run again, up to retries times.
# Returns 1 when a route ran to its end, 0 when the retries ran out. A round that keeps guides only on
# the nets that it routes names a command in on_release, which is run with the released nets before the
# next attempt, so that they have guides again.
proc route_with_access_retries {block route_args retries label {on_release {}}} {
  set routed 0
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set routed 1
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $route_log] || [llength $pins] == 0} {
      error "$label: detailed route failed: $message"
    }
    set released 0
    set released_nets {}
    # The router prints the names as the database holds them, with escaped brackets.
    foreach {match pin_name} $pins {
      set split [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "$label: DRT-1231 names $pin_name, which is not in the design"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend released_nets $net
          incr released
        }
      }
    }
    puts "$label: route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, $released nets released"
    if {$released == 0} {
      error "$label: detailed route stopped on pins whose nets hold no wires, so a new attempt would repeat it"
    }
    if {$on_release ne {}} {
      {*}$on_release $released_nets
    }
  }
  return $routed
}

# clock freeze marks off
# The clock is frozen for the repairs only. The router's handling of dont_touch nets was not traced, and
# of the 13,672 violations that top run 18's ECO round left with only its changed nets routed again,
# 1,316 were against clock nets held dont_touch in that route.
proc take_off_dont_touch {block label} {
  set untouched 0
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr untouched
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }
  puts "$label: dont_touch taken off $untouched nets before the route"
}
