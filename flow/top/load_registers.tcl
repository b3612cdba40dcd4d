# control registers beside their loads
# The placer keeps a register beside the logic that computes it, and leaves its one far load at the end
# of a long wire. The core's enable stood at the west edge beside the configuration capture, 222 um from
# the distributor's start logic, and its path through the lane gates' enables carried 30,000 of the
# 38,800 ps of setup TNS after the tree (run 17 at that stage). With it moved, the configuration-wanted
# register beside it carried 18,000 of 18,500 ps at global route (run 18). The registers named in
# LOAD_REGISTER_CELLS are moved to the middle of their loads farther than LOAD_REGISTER_FAR um, reached
# through repeaters, so that the long wire falls on their D side, where a whole cycle carries it.
# Synthesis flattens the logic, so a load's name does not tell its unit, and a near load such as the
# register's own hold mux, counted in, held the enable register half way to the distributor (runs 18
# and 20). A synchronizer's first stage in another clock domain (LOAD_REGISTER_SKIP) does not count as a
# load, since the crossing bounds that wire on its own.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc register_loads {inst far} {
  lassign [$inst getLocation] x y
  set loads {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
            lappend seen [$output getNet]
            lappend pending [$output getNet]
          }
        }
      } else {
        lassign [$load getLocation] load_x load_y
        set skipped [expr {abs($load_x - $x) + abs($load_y - $y) <= $far}]
        foreach pattern $::env(LOAD_REGISTER_SKIP) {
          if {[string match $pattern [$load getName]]} {
            set skipped 1
          }
        }
        if {!$skipped} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

set moved_load_registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set wanted 0
  foreach pattern $::env(LOAD_REGISTER_CELLS) {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set loads [register_loads $inst [expr {round($::env(LOAD_REGISTER_FAR) * $dbu)}]]
  if {[llength $loads] == 0} {
    error "load_registers: $name has no load farther than $::env(LOAD_REGISTER_FAR) um"
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "load_registers: %s moved %.1f um to the middle of %d far loads" $name \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] [llength $loads]]
  incr moved_load_registers
}
if {$moved_load_registers == 0} {
  error "load_registers: no register matches $::env(LOAD_REGISTER_CELLS)"
}
