source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] power.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design(top)

source $flow(block)/floorplan.tcl
source $flow(block)/pdn.tcl
source $flow(block)/pins.tcl

# the swap replaces instances, so constraints are read after it
source $flow(block)/scan.tcl
scan_swap_flops
global_connect
read_constraints

check_setup -verbose > $flow(out)/reports/floorplan.check_setup.rpt
report_stage floorplan
save_stage floorplan
