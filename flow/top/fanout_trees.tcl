# Buffer trees on high-fanout nets, ahead of the flow's repair after placement
# The placer keeps none of its timing rounds' buffers (GPL_KEEP_OVERFLOW), so that repair buffers every
# large net afresh, and it strung the scale queue's slot select (1,327 loads over 330 x 60 um) as a chain
# of about 60 BUFx12f, two loads each: -319 ps at placement in run 15. Each net with more than
# FANOUT_TREE_MIN loads is given a tree here instead: its loads are split into clusters of at most
# FANOUT_TREE_CLUSTER within FANOUT_TREE_SPAN um, each cluster is driven by a buffer at its middle, and
# those buffers are clustered again until the driver sees at most FANOUT_TREE_CLUSTER loads.
source $::env(PROJECT_DIR)/flow/common/clone_clock_gates.tcl

proc fanout_tree_level {block net loads master level size span_dbu prefix} {
  set clusters [gate_clusters $loads $size $span_dbu]
  set drivers {}
  set index 0
  foreach cluster $clusters {
    set xs [lmap entry $cluster {lindex $entry 0}]
    set ys [lmap entry $cluster {lindex $entry 1}]
    set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    set name "${prefix}_l${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    foreach entry $cluster {
      set load [lindex $entry 2]
      $load disconnect
      $load connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr index
  }
  return $drivers
}

proc fanout_trees {minimum size span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "fanout_trees: no master $master_name"
  }
  set span_dbu [expr {int($span * [$block getDefUnits])}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $minimum} {
      continue
    }
    lappend nets $net
  }
  set trees 0
  set buffers 0
  foreach net $nets {
    set loads {}
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied || [llength $loads] <= $minimum} {
      continue
    }
    set level 0
    set prefix "fanout_tree_$trees"
    while {[llength $loads] > $size} {
      set loads [fanout_tree_level $block $net $loads $master $level $size $span_dbu $prefix]
      incr buffers [llength $loads]
      incr level
      set span_dbu [expr {$span_dbu * 2}]
    }
    set span_dbu [expr {int($span * [$block getDefUnits])}]
    puts [format "fanout_trees: %s, %d levels" [$net getName] $level]
    incr trees
  }
  puts "fanout_trees: $trees nets over $minimum loads, $buffers buffers"
}

fanout_trees $::env(FANOUT_TREE_MIN) $::env(FANOUT_TREE_CLUSTER) $::env(FANOUT_TREE_SPAN) $::env(FANOUT_TREE_BUFFER)
