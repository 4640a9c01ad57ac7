source [file join [file dirname [info script]] .. flow lib common.tcl]

# insertion from the corner pin and skew of the core clock at the slow corner, without OCV, on a stage database
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set clock [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk_core"}]
set insertion_limit 350.0
set skew_limit 80.0

set ::clock_tree_built 1
read_libraries slow
read_db $flow(out)/$stage.odb
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
if {[file exists $flow(out)/$stage.spef]} {
  read_spef $flow(out)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# sinks: register clock pins and macro clock pins that the clock reaches
set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_macro]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}

set head "($clock ^) r "
set arrivals {}
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts "clock_tree: FAIL no arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals [list $late [get_full_name $pin]]
}
if {![llength $arrivals]} {
  puts "clock_tree: FAIL $clock reaches no sink"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

set handle [open $flow(out)/reports/$stage.clock_tree.tsv w]
puts $handle "sink\tarrival_ps"
foreach entry $arrivals {
  puts $handle "[lindex $entry 1]\t[lindex $entry 0]"
}
close $handle

set failed 0
puts [format "clock_tree: %s at %s, %d sinks, insertion %.1f ps (limit %.0f) at %s, earliest %.1f ps at %s, skew %.1f ps (limit %.0f)" \
  $clock $stage [llength $arrivals] $latest $insertion_limit $latest_pin $earliest $earliest_pin $skew $skew_limit]
if {$latest > $insertion_limit} {
  puts "clock_tree: FAIL insertion over the limit"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "clock_tree: FAIL skew over the limit"
  set failed 1
}
exit $failed
