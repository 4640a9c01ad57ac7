source [file join [file dirname [info script]] common.tcl]

# Last repairs on the routed block, timed on extracted parasitics: the changed cells are placed, the nets whose pins
# changed lose their wires, and the router redoes only those.
set ::clock_tree_built 1
load_stage route {slow fast} eco
set_propagated_clock [all_clocks]
source $flow(block)/eco.tcl

foreach corner {slow fast} {
  set spef $flow(out)/eco.$corner.spef
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $spef
  }
  read_spef -corner $corner $spef
}
read_constraints eco
set_propagated_clock [all_clocks]
report_stage eco_before

# the cells as they stand keep their places
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set nets_before [eco_net_pins]

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $design(eco_setup_margin)
unset_case_analysis [get_ports $design(scan_enable)]
repair_timing -hold -hold_margin $design(hold_margin)
set_case_analysis 0 [get_ports $design(scan_enable)]
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed are routed again
set touched 0
dict for {name pins} [eco_net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $flow(out)/reports/eco.drc.rpt -bottom_routing_layer [lindex [split $tech(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $tech(signal_layers) -] 1] -verbose 1
set_thread_count $::env(FLOW_THREADS)
filler_placement $tech(fillers)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage eco
save_stage eco
