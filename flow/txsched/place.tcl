# high-fanout nets (resets, scan_en) get buffer trees from repair_design
set_max_fanout $design(max_fanout) [current_design]
