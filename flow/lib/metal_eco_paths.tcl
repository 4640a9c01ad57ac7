source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set eco_name $::env(ECO_NAME)
set reports $flow(out)/reports
read_libraries {slow fast}
read_db $flow(out)/final.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $flow(out)/final.spef
read_spef -corner fast $flow(out)/final.spef
set block [ord::get_db_block]

proc read_table {path} {
  set handle [open $path]
  set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
  close $handle
  return [lmap row $rows {split $row "\t"}]
}

proc end_slack {pin kind} {
  set paths [sta::find_timing_paths -to [get_pins $pin] -path_delay $kind -corner [expr {$kind eq "max" ? "slow" : "fast"}] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "-" }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set new_ends [lmap row [read_table $reports/$eco_name.groute_paths.tsv] {lindex $row 0}]
set rewired [lmap row [read_table $reports/$eco_name.rewired_paths.tsv] {lindex $row 0}]
proc existing_slack {net kind} {
  global new_ends rewired
  foreach path [sta::find_timing_paths -through [get_nets [$net getName]] -path_delay $kind \
      -corner [expr {$kind eq "max" ? "slow" : "fast"}] -group_path_count 40 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [$path pin]] in $new_ends} continue
    if {[llength $rewired] && [llength [lmap pin [[$path path] pins] {
        expr {[get_full_name $pin] in $rewired ? 1 : [continue]}}]]} continue
    return [format %.1f [sta::time_sta_ui [$path slack]]]
  }
  return "-"
}

set handle [open $reports/$eco_name.final_paths.tsv w]
puts $handle "endpoint\tgroute_setup_ss_ps\tfinal_setup_ss_ps\tgroute_hold_ff_ps\tfinal_hold_ff_ps"
foreach row [read_table $reports/$eco_name.groute_paths.tsv] {
  lassign $row pin setup hold
  set db_pin [string map {/ \\/ [ \\[ ] \\]} [file dirname $pin]]/[file tail $pin]
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} { set pins [get_pins $db_pin] }
  puts $handle [join [list $pin $setup [end_slack $pins max] $hold [end_slack $pins min]] "\t"]
  lappend end_pins $pins
}
close $handle

set handle [open $reports/$eco_name.final_taps.tsv w]
puts $handle "port\tnet\tstart_setup_ss_ps\tgroute_setup_ss_ps\tfinal_setup_ss_ps\tstart_hold_ff_ps\tgroute_hold_ff_ps\tfinal_hold_ff_ps"
foreach row [read_table $reports/$eco_name.groute_taps.tsv] {
  lassign $row port name start groute start_hold groute_hold
  set net [$block findNet $name]
  puts $handle [join [list $port $name $start $groute [existing_slack $net max] $start_hold $groute_hold \
    [existing_slack $net min]] "\t"]
}
close $handle

proc through_slack {pin kind} {
  set paths [sta::find_timing_paths -through $pin -path_delay $kind -corner [expr {$kind eq "max" ? "slow" : "fast"}] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "-" }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set handle [open $reports/$eco_name.final_rewired.tsv w]
puts $handle "pin\tport\tstart_setup_ss_ps\tgroute_setup_ss_ps\tfinal_setup_ss_ps\tstart_hold_ff_ps\tgroute_hold_ff_ps\tfinal_hold_ff_ps"
foreach row [read_table $reports/$eco_name.rewired_paths.tsv] {
  lassign $row pin port start_setup setup start_hold hold
  set db_pin [string map {/ \\/ [ \\[ ] \\]} [file dirname $pin]]/[file tail $pin]
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} { set pins [get_pins $db_pin] }
  puts $handle [join [list $pin $port $start_setup $setup [through_slack $pins max] $start_hold $hold \
    [through_slack $pins min]] "\t"]
}
close $handle

report_checks -path_delay max -corner slow -to $end_pins -group_path_count [llength $end_pins] -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/$eco_name.final_paths.rpt
report_checks -path_delay min -corner fast -to $end_pins -group_path_count [llength $end_pins] -endpoint_path_count 1 \
  -format full_clock_expanded >> $reports/$eco_name.final_paths.rpt
set summary [format "%s extracted: block wns %.1f ps (SS), worst hold %.1f ps (FF)" $eco_name \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set handle [open $reports/$eco_name.final_paths.summary w]
puts $handle $summary
close $handle
