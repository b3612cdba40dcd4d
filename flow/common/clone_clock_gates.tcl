# Clock gate cloning
# A gate that feeds registers spread over the block sits at the root of a deep tree of its own, so its
# clock pin is reached far ahead of its registers and the enable path loses that difference. Each gate is
# cloned per cluster of its registers (halved along the longer side until a cluster holds at most
# CLOCK_GATE_CLUSTER_SIZE sinks within CLOCK_GATE_CLUSTER_SPAN um), and every clone is placed at the
# middle of its cluster with the original's clock, enable and test-enable nets. Given a master, the
# original and its clones take it.
proc gate_clusters {sinks size span} {
  set boxes {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend boxes [list $x $y $sink]
  }
  set done {}
  set pending [list $boxes]
  while {[llength $pending] > 0} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lsort -integer [lmap entry $cluster {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $cluster {lindex $entry 1}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $cluster] <= $size && $dx + $dy <= $span} {
      lappend done $cluster
      continue
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cluster]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

proc clone_clock_gates {size span {master_name ""}} {
  set block [ord::get_db_block]
  set gate_master NULL
  if {$master_name ne ""} {
    set gate_master [[ord::get_db] findMaster $master_name]
    if {$gate_master eq "NULL"} {
      error "clone_clock_gates: no master $master_name"
    }
  }
  set dbu [$block getDefUnits]
  set span_dbu [expr {int($span * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set gate_index 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    set clusters [gate_clusters $sinks $size $span_dbu]
    if {$gate_master ne "NULL"} {
      $gate swapMaster $gate_master
    }
    set master [$gate getMaster]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set clone_index 0
    foreach cluster $clusters {
      set xs [lmap entry $cluster {lindex $entry 0}]
      set ys [lmap entry $cluster {lindex $entry 1}]
      set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
      set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
      if {$clone_index == 0} {
        set cell $gate
        set cell_net $net
      } else {
        set cell [odb::dbInst_create $block $master "[$gate getName]_clone$clone_index"]
        set cell_net [odb::dbNet_create $block "clk_gate_${gate_index}_$clone_index"]
        $cell_net setSigType CLOCK
        foreach {pin input} $inputs {
          [$cell findITerm $pin] connect $input
        }
        [$cell findITerm GCLK] connect $cell_net
        foreach entry $cluster {
          set sink [lindex $entry 2]
          $sink disconnect
          $sink connect $cell_net
        }
        incr clones
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr clone_index
    }
    incr gate_index
  }
  puts "clone_clock_gates: [llength $gates] gates, $clones clones added"
  return $clones
}
