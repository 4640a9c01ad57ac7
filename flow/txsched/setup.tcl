set design(top) txsched
set design(sdc) constraints/txsched_func.sdc
set design(sdc_shift) constraints/txsched_shift.sdc
set design(asynchronous_inputs) {rst_core_n rst_fabric_n}
set design(asynchronous_samplers) [list {u_reset_sync_core/stages\[0\]*} {u_reset_sync_fabric/stages\[0\]*}]

# floorplan
set design(utilization) 0.50
set design(aspect) 1.5
# fixed at RTL freeze from the frozen netlist at 50% utilization
set design(outline) {175.662 115.56}
set design(macro_halo) 2.0
set design(pin_channel) 10.0
set design(north_west_offset) 20.0
set design(tap_distance) 25
set design(row_min_width) 14.0
set design(max_utilization) 0.70

# power grid: M7 straps in pairs, ground first
# M6 straps start this many rows from the south edge, on a ground rail
set design(m6_offset_rows) 24
set design(strap_width) 0.544
set design(strap_spacing) 0.128
set design(strap_pitch) 10.8
set design(strap_offset) 2.7
# The rail stacks under the M7 straps keep their full via arrays through placement and the clock tree, where they gave
# the better timing. Their pads cut every M3 and M5 track under a strap at each rail, so routing gets one cut per layer.
set design(narrow_rail_stacks) {M2 M7}

# placement
set design(place_density) 0.62
set design(max_fanout) 24

# ECO of revision 2
# Its repairs work to the constraints' fan-out limit through apply_fanout_limit, which stops if the figures differ.
# Release 1.0's stages leave that limit to sign-off.
set design(fanout_limit) 76

# timing, in ps
# Repairs aim this far beyond the 36 ps uncertainty. Reports take the setup margins instead, set from the third routed
# run: its placement read 144.8 ps before the tree, the tree stage 11.4, global route 10.2, and the routed, extracted
# block 5.9 (the reset-to-hreadyout bound).
set design(setup_uncertainty) 36
set design(repair_margin,place) 40
set design(repair_margin,cts) 20
set design(repair_margin,route) 10
set design(setup_margin,place) 140
set design(setup_margin,cts) 30
set design(setup_margin,route) 20
set design(hold_margin) 10

# clock tree
set design(clock_ports) {clk_core clk_fabric}
set design(scan_enable) scan_en
set design(trunk_width) {M4:M7 *2}
set design(trunk_spacing) {M4:M7 *2}
set design(cts_options) [list -buf_list $tech(clock_buffers) -root_buf $tech(clock_root_buffer) -max_skew 40 \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40]

# scan
set design(scan_chains) 16
set design(scan_clock,0) clk_fabric
set design(scan_clock,default) clk_core
set design(synchronizer_pattern) */u_*sync*/*
