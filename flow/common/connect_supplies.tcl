# cells added by placement and repair join the supply nets
global_connect
