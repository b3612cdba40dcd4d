# scan enable tree
# Placement buffers the scan enable like any other net, and its leaves came out with up to 92 SE pins
# and 379 ps of slew at SS once routed. The buffers below the port buffer are taken out and the SE
# pins regrouped in clusters of SCAN_ENABLE_LEAF_SIZE, each with a buffer at its middle, and those
# buffers again by SCAN_ENABLE_FANOUT until the port buffer can drive them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set root [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_buffers {}
foreach iterm [$root getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    lappend port_buffers [$iterm getInst]
  }
}
if {[llength $port_buffers] == 1} {
  set root [[[lindex $port_buffers 0] findITerm Y] getNet]
}

# old buffers
set sinks {}
set pending [list $root]
set removed 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      error "scan_enable: inverter $master [$inst getName] in the scan enable tree"
    }
    if {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
      continue
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$net eq $root} {
    foreach sink $sinks {
      [lindex $sink 0] disconnect
    }
  } else {
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}

# new tree
set ::scan_enable_leaves {}
set level 0
set fanout $::env(SCAN_ENABLE_LEAF_SIZE)
set span [expr {round($::env(SCAN_ENABLE_LEAF_SPAN) * $dbu)}]
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set added 0
while {[llength $sinks] > $::env(SCAN_ENABLE_FANOUT)} {
  set drivers {}
  set index 0
  foreach cluster [leaf_clusters $sinks $fanout $span] {
    set buffer [odb::dbInst_create $block $master "scan_enable_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
      [lindex $sink 0] connect $net
    }
    set centre [cluster_centre $cluster]
    place_leaf $buffer $centre
    if {$level == 0} {
      lappend ::scan_enable_leaves [list $net {*}$centre]
    }
    set input [$buffer findITerm A]
    set box [$input getBBox]
    lappend drivers [list $input [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr index
    incr added
  }
  set sinks $drivers
  incr level
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set span [expr {2 * $span}]
  set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
}
foreach sink $sinks {
  [lindex $sink 0] connect $root
}
puts "scan_enable: $removed buffers taken out, $added placed on $level levels below [$root getName]"
