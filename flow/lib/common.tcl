set flow(block) $::env(FLOW_BLOCK)
set flow(out) $::env(FLOW_OUT)
source $::env(TECH_TCL)
source $flow(block)/setup.tcl
set flow(rc) $::env(FLOW_RC)
set_thread_count $::env(FLOW_THREADS)
file mkdir $flow(out)/reports

# corners: slow alone up to placement, slow and fast once hold is repaired
proc read_libraries {{corners slow}} {
  global tech
  read_lef $tech(tech_lef)
  foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $tech(libs,$corner) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $tech(libs,$corners) {
      read_liberty $lib
    }
  }
}

# Repairs aim at the stage's repair margin beyond the clocks' setup uncertainty. Reports add the stage's setup margin
# instead, so that no stage foretells a better slack than the routed, extracted layout.
# The constraints' fan-out limit is held off, because release 1.0 was laid out without it and its clock-tree repair
# reacts to any limit. A stage that repairs to it calls apply_fanout_limit afterwards.
proc read_constraints {{stage ""}} {
  global design tech flow
  set ::fanout_limit_off 1
  read_sdc $design(sdc)
  source $flow(rc)
  set_dont_use $tech(dont_use)
  stage_margin $stage repair_margin
}

# the fan-out limit that sign-off judges, once the flow's setting is seen to match every constraints file
proc apply_fanout_limit {} {
  global design
  set limits {}
  foreach file [glob [file dirname $design(sdc)]/*.sdc] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*set_max_fanout (\S+) \[current_design\]} $line -> limit]} {
        lappend limits $limit
      }
    }
    close $handle
  }
  if {[lsort -unique $limits] ne $design(fanout_limit)} {
    error "apply_fanout_limit: the constraints set {$limits} sinks, the flow $design(fanout_limit)"
  }
  set_max_fanout $design(fanout_limit) [current_design]
}

proc stage_margin {stage kind} {
  global design
  if {$stage ne "" && [info exists design($kind,$stage)]} {
    set_clock_uncertainty -setup [expr {$design(setup_uncertainty) + $design($kind,$stage)}] [all_clocks]
  } else {
    set_clock_uncertainty -setup $design(setup_uncertainty) [all_clocks]
  }
}

proc load_stage {stage {corners slow} {next ""}} {
  global flow
  read_libraries $corners
  read_db $flow(out)/$stage.odb
  read_constraints $next
}

# tool-specific settings of a step, kept apart from the flow
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

proc save_stage {stage} {
  global flow
  write_db $flow(out)/$stage.odb
  write_def $flow(out)/$stage.def
  write_verilog $flow(out)/$stage.v
}

proc report_stage {stage {margin_stage ""}} {
  global flow
  if {$margin_stage eq ""} {
    set margin_stage $stage
  }
  stage_margin $margin_stage setup_margin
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
  stage_margin $margin_stage repair_margin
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

# setup slack of the worst endpoints without the stage margin, one line each
proc write_endpoint_slacks {path count {stage ""}} {
  global design
  set_clock_uncertainty -setup $design(setup_uncertainty) [all_clocks]
  set ends {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
  set handle [open $path w]
  puts $handle "endpoint\tslack_ps"
  foreach end [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]] {
    puts $handle [format "%s\t%.2f" {*}$end]
  }
  close $handle
  stage_margin $stage repair_margin
}

# each signal net's pins and their places, to find the nets that a repair changed
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# estimated wire capacitance of each signal net, in fF, for the correlation with extraction
proc write_net_capacitance {path} {
  set scene [sta::cmd_scene]
  set handle [open $path w]
  puts $handle "net\twire_ff"
  foreach net [get_nets *] {
    set cap [$net wire_capacitance $scene max]
    puts $handle [format "%s\t%.4f" [get_full_name $net] [sta::capacitance_sta_ui $cap]]
  }
  close $handle
}
