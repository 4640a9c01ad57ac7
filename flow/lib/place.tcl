source [file join [file dirname [info script]] common.tcl]

load_stage global_place
source $flow(block)/place.tcl

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
check_setup -verbose > $flow(out)/reports/place.check_setup.rpt
report_stage place
save_stage place
