# M2 carries the rails' pin access and M7 the power straps, so both keep more in reserve than M3 to M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M6 0.25
set_global_routing_layer_adjustment M7 0.35
