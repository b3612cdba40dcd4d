# clock leaves
# Every register is clocked from a leaf cell beside it: a clone of its clock gate, or, for a register
# on the free clock, a buffer of about a gate's delay. The tree builder then balances one kind of sink,
# and the leaf nets are kept from it, so that no gated branch gets a tree of its own below the gate.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaf_size $::env(CLOCK_LEAF_SIZE)
set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN) * $dbu)}]

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
set leaf_buffer_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
if {$gate_master eq "NULL" || $leaf_buffer_master eq "NULL"} {
  error "clock_leaves: no master $::env(CLOCK_GATE_MASTER) or $::env(CLOCK_LEAF_BUFFER)"
}
set leaf_nets {}

# The test enable of each gate and clone comes from the scan enable leaf nearest to it.
proc nearest_scan_enable {centre} {
  set best {}
  set best_distance {}
  foreach leaf $::scan_enable_leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# gate clones
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [net_sinks $gated_net {^(SDF|DFF)}]
  if {[llength $sinks] == 0} {
    continue
  }
  set clusters [leaf_clusters $sinks $leaf_size $leaf_span]
  $gate swapMaster $gate_master
  set centre [cluster_centre [lindex $clusters 0]]
  place_leaf $gate $centre
  [$gate findITerm SE] disconnect
  [$gate findITerm SE] connect [nearest_scan_enable $centre]
  lappend leaf_nets $gated_net
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $clone_net setSigType CLOCK
    set centre [cluster_centre $cluster]
    foreach pin {CLK ENA} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm SE] connect [nearest_scan_enable $centre]
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $cluster {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $clone_net
    }
    place_leaf $clone $centre
    lappend leaf_nets $clone_net
    incr clones
  }
}
puts "clock_leaves: [llength $gates] clock gates, $clones clones"

# free registers
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set index 0
foreach cluster [leaf_clusters [net_sinks $clock_net {^(SDF|DFF)}] $leaf_size $leaf_span] {
  set buffer [odb::dbInst_create $block $leaf_buffer_master "clock_leaf_$index"]
  set buffer_net [odb::dbNet_create $block "clock_leaf_net_$index"]
  $buffer_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm connect [expr {[$iterm getIoType] eq "INPUT" ? $clock_net : $buffer_net}]
  }
  foreach sink $cluster {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $buffer_net
  }
  place_leaf $buffer [cluster_centre $cluster]
  lappend leaf_nets $buffer_net
  incr index
}
puts "clock_leaves: $index leaf buffers on the free clock"

# set_cts_config -skip_nets fails in this release, so the leaf nets go to the tree builder one by one.
foreach net $leaf_nets {
  cts::set_skip_clock_nets $net
}
global_connect
