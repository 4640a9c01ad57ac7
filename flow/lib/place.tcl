source [file join [file dirname [info script]] common.tcl]

load_stage global_place slow place
source $flow(block)/place.tcl

# every switching port meets a buffer of its own, which later repairs may size but not bypass
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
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
