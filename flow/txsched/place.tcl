# high-fanout nets (resets, scan_en) get buffer trees from repair_design
set_max_fanout $design(max_fanout) [current_design]

# The window's match buses reach every entry, and the line flags every lookup, so both crowd M2, M3 and M6 over their
# cells at global route. Their cells keep a site free on either side.
set_placement_padding -instances [get_cells {u_sched_window/* u_line_state/*}] -left 1 -right 1
