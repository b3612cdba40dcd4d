# Over the lanes only M6 and M7 are free, and the M6 straps take a third of M6. The platform's 25% margin
# left three M6 tracks a gcell there, and the buses to the outer lanes overflowed at the inner lanes'
# north ends. M6 and M7 have no cell pins, so their margin is cut to 10%.
set_global_routing_layer_adjustment M6-M7 0.10

# The router takes the tree's non-default rules off one clock net at a time, each followed by another full
# set of rounds, so global route never ended. The rules are taken off every clock net up front.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "pre_global_route: non-default rules taken off $ndr_nets nets"
