source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] power.tcl]

set ::clock_tree_built 1
load_stage cts {slow fast} route
set_propagated_clock [all_clocks]
source $flow(block)/route.tcl

# rail stacks under the straps, narrowed for routing alone
if {[info exists design(narrow_rail_stacks)]} {
  narrow_rail_stacks {*}$design(narrow_rail_stacks)
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# global route, judged before any detailed routing
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
global_route -congestion_report_file $flow(out)/reports/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints route
set_propagated_clock [all_clocks]
report_stage groute_first route

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
estimate_parasitics -global_routing
unset_case_analysis [get_ports $design(scan_enable)]
repair_timing -hold -hold_margin $design(hold_margin)
set_case_analysis 0 [get_ports $design(scan_enable)]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow(out)/reports/groute.congestion_final.rpt

estimate_parasitics -global_routing
report_stage groute route
save_stage groute

# detailed route
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $flow(out)/reports/route.drc.rpt -bottom_routing_layer [lindex [split $tech(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $tech(signal_layers) -] 1] -verbose 1
set_thread_count $::env(FLOW_THREADS)

# a technology without antenna rules reports nothing here
check_antennas -report_file $flow(out)/reports/route.antenna.rpt

filler_placement $tech(fillers)
global_connect
check_placement -verbose

# timing on the global routes of the routed design, for the correlation with sign-off
estimate_parasitics -global_routing -spef_file $flow(out)/route.estimate.spef
report_stage route
write_endpoint_slacks $flow(out)/reports/route.endpoints.tsv 500 route
write_net_capacitance $flow(out)/reports/route.net_caps.tsv
save_stage route
