# Over the lanes only M6 and M7 are free, and the M6 straps take a third of M6. The platform's 25% margin
# left three M6 tracks a gcell there, and the buses to the outer lanes overflowed at the inner lanes'
# north ends. M6 and M7 have no cell pins, so their margin is cut to 10%.
set_global_routing_layer_adjustment M6-M7 0.10
