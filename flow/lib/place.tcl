source [file join [file dirname [info script]] common.tcl]

load_stage global_place slow place
source $flow(block)/place.tcl

# every switching port meets a buffer of its own, which later repairs may size but not bypass
buffer_ports
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]

# whether the top row has no site under a point of the north edge
proc blocked_under {x} {
  global rows die row_height
  foreach span [dict get $rows [expr {[$die yMax] - $row_height}]] {
    lassign $span x0 x1
    if {$x >= $x0 && $x < $x1} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  $net setDoNotTouch 1

  # A buffer whose pin stands over the north macro row would be legalized beside the row, so that both its wires
  # cross the macros sideways on M6. It goes to the cells that it serves instead.
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {$pin_y < [$die yMax] - $row_height || ![blocked_under $pin_x]} continue
  set buffer [[lindex $iterms 0] getInst]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$buffer getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [$iterm getNet] in [list "NULL" $net]} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $buffer} continue
      lassign [[$other getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
}
puts "place: $moved port buffers of north pins over the macros put beside their cells"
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
