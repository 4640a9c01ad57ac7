# openroad -exit checks/endpoint_slacks.tcl, with TECH_TCL, SLACK_DEF, SLACK_SPEF (a list), SLACK_SDC and SLACK_OUT set:
# setup slack of every endpoint at the slow corner on extracted parasitics, as sign-off times it
source $::env(TECH_TCL)
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
foreach lib $tech(libs,slow) {
  read_liberty $lib
}
read_def $::env(SLACK_DEF)
set ::clock_tree_built 1
# one SPEF file, or several read in turn, whose later files' nets replace the earlier's
if {![llength $::env(SLACK_SPEF)]} {
  error "endpoint_slacks: no SPEF file given"
}
foreach spef $::env(SLACK_SPEF) {
  read_spef $spef
}
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set handle [open $::env(SLACK_OUT) w]
puts $handle "endpoint\tslack_ps"
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  puts $handle [format "%s\t%.2f" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
}
close $handle
puts "endpoint_slacks: worst setup slack [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
