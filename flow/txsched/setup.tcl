set design(top) txsched
set design(sdc) constraints/txsched_func.sdc
set design(sdc_shift) constraints/txsched_shift.sdc

# floorplan
set design(utilization) 0.50
set design(aspect) 1.5
set design(macro_halo) 2.0
set design(pin_channel) 10.0
set design(north_west_offset) 20.0
set design(tap_distance) 25
set design(row_min_width) 14.0
set design(max_utilization) 0.70

# placement
set design(place_density) 0.62
set design(max_fanout) 24

# scan
set design(scan_chains) 16
set design(scan_clock,0) clk_fabric
set design(scan_clock,default) clk_core
set design(synchronizer_pattern) */u_*sync*/*
