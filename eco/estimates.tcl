# Placement estimates for nets that the round changes outside repair (moved pins' nets, split clock nets),
# with every other net on the base's extraction. A net read from the SPEF keeps that extraction after its
# pins move, through repair_design and until repair_timing changes its driver, and a net made outside
# repair has none; the estimator itself crashes on its first net unless a whole estimate has run before.
# So the whole design is estimated once, the base's SPEF is read again, and the named nets are estimated.
proc estimate_changed_nets {block names} {
  if {![info exists ::eco_estimates_ready]} {
    estimate_parasitics -placement
    dict for {corner spef} $::eco_spefs {
      read_spef -corner $corner $spef
    }
    set ::eco_estimates_ready 1
  }
  set estimated 0
  foreach name [lsort -unique $names] {
    set net [sta::find_net $name]
    if {[$block findNet $name] eq "NULL" || $net eq "NULL" || $net eq ""} {
      error "eco: no net $name to estimate"
    }
    est::estimate_parasitic_net $net
    incr estimated
  }
  sta::delays_invalid
  return $estimated
}
