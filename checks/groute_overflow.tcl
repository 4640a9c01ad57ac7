source [file join [file dirname [info script]] .. flow lib common.tcl]

# the stored global routes of a stage, closed again with nothing changed, so that the router reports their overflow
set stage $::env(CHECK_STAGE)
load_stage $stage
source $flow(block)/route.tcl
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow(out)/reports/$stage.congestion.rpt
