set flow(block) $::env(FLOW_BLOCK)
set flow(out) $::env(FLOW_OUT)
source $::env(TECH_TCL)
source $flow(block)/setup.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $flow(out)/reports

proc read_libraries {} {
  global tech
  read_lef $tech(tech_lef)
  foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
  }
  foreach lib $tech(libs,slow) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global design tech
  read_sdc $design(sdc)
  source $tech(rc)
  set_dont_use $tech(dont_use)
}

proc load_stage {stage} {
  global flow
  read_libraries
  read_db $flow(out)/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global flow
  write_db $flow(out)/$stage.odb
  write_def $flow(out)/$stage.def
  write_verilog $flow(out)/$stage.v
}

proc report_stage {stage} {
  global flow
  set report $flow(out)/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 3 >> $report
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set summary [format "%s: wns %.1f ps, tns %.1f ps, worst hold %.1f ps, design area %.1f um2" $stage \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] [design_area_um2]]
  puts $summary
  set handle [open $flow(out)/reports/$stage.summary w]
  puts $handle $summary
  close $handle
}

proc design_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
