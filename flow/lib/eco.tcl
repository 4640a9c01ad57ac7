source [file join [file dirname [info script]] common.tcl]

# Last repairs on the routed block, timed on extracted parasitics: the changed cells are placed, the nets whose pins
# changed lose their wires, and the router redoes only those.
set ::clock_tree_built 1
load_stage route {slow fast} eco
set_propagated_clock [all_clocks]
source $flow(block)/eco.tcl

# OpenRCX's parasitics of the routed block for both corners: the kit has one set of rules
read_spef -corner slow $flow(out)/route.spef
read_spef -corner fast $flow(out)/route.spef
read_constraints eco
set_propagated_clock [all_clocks]
report_stage eco_before

# fill and decap cells leave, so that new cells find room; the decaps are no fillers to remove_fillers
set fill_masters $tech(fillers)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}

# the cells as they stand keep their places
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set nets_before [eco_net_pins]

# scan_en is left free for the slew repair too: held at 0, its tree carries no slew for the repair to see, while
# sign-off limits it in both modes
global_route -start_incremental
unset_case_analysis [get_ports $design(scan_enable)]
repair_design
set_case_analysis 0 [get_ports $design(scan_enable)]
repair_timing -setup -skip_pin_swap -setup_margin $design(eco_setup_margin)
unset_case_analysis [get_ports $design(scan_enable)]
repair_timing -hold -hold_margin $design(eco_hold_margin)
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

# The final stage extracts this database, so the slack correlation reads the estimate written here and not the
# route stage's, whose netlist the repairs above have changed. The estimated parasitics are also written out, so that
# the correlation can time them with the sign-off's timer, which reads some complex cells' arcs differently. With two
# corners loaded, one file is written for each, named after the corner (eco.estimate_slow.spef).
estimate_parasitics -global_routing -spef_file $flow(out)/eco.estimate.spef
report_stage eco
write_endpoint_slacks $flow(out)/reports/eco.endpoints.tsv 500 eco
save_stage eco
