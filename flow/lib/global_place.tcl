source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage floorplan
source $flow(block)/place.tcl

source $flow(block)/route.tcl
global_placement -timing_driven -routability_driven -density $design(place_density)

# spare cells of a derivative, placed in clusters before the chains take in their flops
if {[info exists design(spare_pitch)]} {
  source [file join [file dirname [info script]] spares.tcl]
  insert_spares $flow(out)/reports/spares.tsv
}

# chains are stitched by location, so after the first placement
source $flow(block)/scan.tcl
scan_stitch_chains $flow(out)/reports/scan_chains.tsv

estimate_parasitics -placement
check_setup -verbose > $flow(out)/reports/global_place.check_setup.rpt
report_stage global_place place
save_stage global_place
