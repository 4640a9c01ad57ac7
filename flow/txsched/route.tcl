# The rail stacks under the M7 straps keep their full via arrays through placement and the clock tree, where they gave
# the better timing. Their pads cut every M3 and M5 track under a strap at each rail, so routing gets one cut per layer.
narrow_rail_stacks M2 M7
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# M2 carries the rails' pin access and M7 the power straps, so both keep more in reserve than M3 to M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M6 0.25
set_global_routing_layer_adjustment M7 0.35
