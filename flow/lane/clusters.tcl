# leaf clusters
# Sinks are cut across the longer side of their box into parts of about equal count, so that the
# leaves of one gate carry about the same load. A part of half the size or less is cut only beyond twice
# the span, because a leaf with very few sinks came 20 ps ahead of the others.
proc leaf_clusters {sinks size span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $sinks]
  if {$count <= $size && ($dx + $dy <= $span || 2 * $count <= $size && $dx + $dy <= 2 * $span)} {
    return [list $sinks]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, round($count * ($parts / 2) / double($parts)))}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [leaf_clusters [lrange $sorted $cut end] $size $span]]
}

proc net_sinks {net pattern} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

proc cluster_centre {cluster} {
  set xs [lmap sink $cluster {lindex $sink 1}]
  set ys [lmap sink $cluster {lindex $sink 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc place_leaf {inst centre} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
    [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
