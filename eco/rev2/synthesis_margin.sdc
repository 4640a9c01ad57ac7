
# The patch is placed into the free sites of a finished layout, away from some of its loads, so its cones are mapped
# with 500 ps of the core period held back.
set_clock_uncertainty -setup 536 [get_clocks clk_core]
