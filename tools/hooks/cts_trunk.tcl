# the clock trunk routes on M6 and M7
set_net_routing -layers M6-M7 $trunk_nets
