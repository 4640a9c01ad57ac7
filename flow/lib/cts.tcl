source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock.tcl]

load_stage place {slow fast} cts
source $flow(block)/cts.tcl
estimate_parasitics -placement

# macros leave the clock nets while the tree is built
set macro_clocks [detach_macro_clocks $design(clock_ports)]

# trunk from the clock's entry toward the middle of its registers
set trunk_nets [clock_trunk]
detailed_placement
foreach net $trunk_nets {
  set driver [clock_net_driver [[ord::get_db_block] findNet $net]]
  if {$driver ne "NULL"} {
    [$driver getInst] setPlacementStatus FIRM
  }
}

run_hook cts
clock_tree_synthesis {*}$design(cts_options)
attach_macro_clocks $macro_clocks $tech(clock_root_buffer)
detailed_placement

# the trunk keeps double width and spacing
create_ndr -name clock_trunk -width $design(trunk_width) -spacing $design(trunk_spacing)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
run_hook cts_trunk

# Port budgets follow the tree. The SDC is read once the wires are estimated, since it picks the register nearest
# the mean clock arrival as the ports' reference.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints cts
set_propagated_clock [all_clocks]
report_clock_skew > $flow(out)/reports/cts.skew.rpt

repair_design
repair_timing -setup -skip_pin_swap
detailed_placement

# hold at both corners, scan shift too: scan_en is left free so that the chains' paths are timed
estimate_parasitics -placement
unset_case_analysis [get_ports $design(scan_enable)]
repair_timing -hold -hold_margin $design(hold_margin)
set_case_analysis 0 [get_ports $design(scan_enable)]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_setup -verbose > $flow(out)/reports/cts.check_setup.rpt
report_stage cts
save_stage cts
