# check: rev3_eco
set design(eco_route_layers) M2-M3
set design(eco_layers) M2-M3
