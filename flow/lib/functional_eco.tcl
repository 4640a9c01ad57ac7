source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

# A functional change on a signed-off routed block. The patch (new registers, the cells of their cones and of the
# changed registers' cones, and the register inputs to connect) comes from the resynthesized RTL. Every cell of the
# start database keeps its place; new cells go into free sites, and the router redoes only the nets whose pins changed.
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints eco
apply_fanout_limit
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
source $flow(block)/$::env(ECO_NAME).tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set eco_name $::env(ECO_NAME)

# the outline is the start's, fixed at RTL freeze, so the layout check reads the start's floorplan record
file copy -force [file join [file dirname $::env(ECO_START)] reports floorplan.tsv] $flow(out)/reports/floorplan.tsv

proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the start database"
  }
  return $inst
}

proc new_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $new_nets $name]
}

# The port nets are kept from repairs by dont_touch, which also refuses a new load: it is lifted for the connection.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Ports meet logic only through their own buffers where they have one: an input is read behind its buffer, an output
# ahead of it.
proc port_side_net {net} {
  set inputs {}
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend inputs $iterm }
  }
  if {$driver ne "NULL"} {
    set buffer [$driver getInst]
    if {[string match {BUF*} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm A] getNet]
    }
    return $net
  }
  if {[llength $inputs] == 1} {
    set buffer [[lindex $inputs 0] getInst]
    if {[string match {BUF*} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# the net that a reference of the patch names
proc resolve {reference} {
  lassign $reference kind value
  set block [ord::get_db_block]
  switch -- $kind {
    new { return [new_net $value] }
    net {
      set net [$block findNet [db_name $value]]
      if {$net eq "NULL"} { set net [$block findNet $value] }
      if {$net eq "NULL"} { error "eco: no net $value in the start database" }
      return $net
    }
    port { return [port_side_net [bterm_net $value]] }
    pin {
      lassign $value cell pin
      return [output_net [find_inst $cell] $pin]
    }
  }
  error "eco: unknown reference $reference"
}

# the start: every cell and its place, and every net's pins
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_stage ${eco_name}_start eco

# fill and decap cells leave, so that new cells find room
set fill_masters $tech(fillers)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}
set nets_before [eco_net_pins]
# every signal net's routed shapes, so that the nets that the ECO leaves as they were are found after routing
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend shapes [list [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}
set wires_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set wires_before [$net getName] [wire_signature $net]
}
global_route -start_incremental

# new registers take the scan twin of their synthesized flop
set new_nets {}
set added {}
foreach entry $eco_registers {
  lassign $entry name master outputs clock
  if {![dict exists $design(eco_scan_twins) $master]} {
    error "eco: no scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $design(eco_scan_twins) $master]] [db_name $name]]
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [new_net $net]
  }
  lappend added $inst
}
# Loads on nets of the start database wait, so that each such net gets its new loads behind a buffer of its own:
# the net's driver and its repaired buffer tree then see one new input.
set reused {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {[lindex $reference 0] eq "new" || [$iterm isOutputSignal]} {
      attach $iterm [resolve $reference]
    } else {
      dict lappend reused [[resolve $reference] getName] $iterm
    }
  }
  lappend added $inst
}
set buffers 0
dict for {name loads} $reused {
  set net [$block findNet $name]
  set existing 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr existing }
  }
  if {$existing + [llength $loads] <= $design(eco_direct_loads)} {
    foreach iterm $loads {
      attach $iterm $net
    }
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $design(eco_load_buffer)] "$design(eco_prefix)buffer_$buffers"]
  set output [new_net "$design(eco_prefix)buffer_net_$buffers"]
  attach [$buffer findITerm A] $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm connect $output
  }
  lappend added $buffer
  incr buffers
}
puts "eco: [dict size $reused] nets of the start database feed the patch, $buffers of them through a buffer"

# the changed and new registers' inputs; the nets that they leave may drive nothing now
set left {}
foreach entry $eco_rewires {
  lassign $entry cell pin reference
  set iterm [[find_inst $cell] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend left [[$iterm getNet] getName]
    $iterm disconnect
  }
  attach $iterm [resolve $reference]
}

# gates that drive nothing any more leave, back through their cones
set removed {}
while {[llength $left]} {
  set net [$block findNet [lindex $left 0]]
  set left [lrange $left 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads || $driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match $design(eco_keep_masters) [$master getName]]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { set live 1 }
      }
      if {[llength [[$iterm getNet] getBTerms]]} { set live 1 }
    }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  lappend removed [plain_name $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set left [concat $left $inputs]
}
foreach name $eco_removed_registers {
  lappend removed $name
  odb::dbInst_destroy [find_inst $name]
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Each new cell starts at the mean place of the cells that it connects to, repeated so that cells connected only to
# other new cells follow them; legalization then moves only new cells into free sites.
proc connected_centers {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[dict exists $places $peer]} {
        lappend points [dict get $places $peer]
      } elseif {[$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
        lappend points [center $peer]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
set core [$block getCoreArea]
set places {}
foreach inst $added {
  dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set points [connected_centers $inst $places]
    if {![llength $points]} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}
foreach inst $added {
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# clock and scan of the new registers: the clock leaf and scan enable of the nearest flop of the same clock, and a
# place in that flop's chain right after it
# the clock port behind a clock pin through buffers alone, or nothing behind a clock gate
proc ungated_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL" || ![string match {*BUF*} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set flops {}
foreach inst [scan_flops $design(eco_scan_pattern)] {
  if {[lsearch -exact $added $inst] >= 0} continue
  lappend flops [list $inst [ungated_clock_source [$inst findITerm CLK]] {*}[center $inst]]
}
set chains {}
set chain_of {}
set handle [open $::env(ECO_CHAINS_IN)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position name clock
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}
close $handle
# A leaf takes a few new sinks at most, so that its flops' clock arrives as late as before, within a picosecond or two.
set leaf_sinks {}
proc clock_leaf {port x y} {
  global flops leaf_sinks design
  set best "NULL"
  set best_distance 1e18
  foreach flop $flops {
    lassign $flop other source fx fy
    if {$source ne $port} continue
    set net [[$other findITerm CLK] getNet]
    if {[dict exists $leaf_sinks [$net getName]] && [dict get $leaf_sinks [$net getName]] >= $design(eco_leaf_sinks)} continue
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf of $port with room for a new sink"
  }
  dict incr leaf_sinks [$best getName]
  return $best
}

# a chain takes a few new flops at most, so that the shift stays as long as the chains are even
set chain_added {}
foreach entry $eco_registers {
  lassign $entry name master outputs clock
  set inst [find_inst $name]
  lassign [dict get $places $inst] x y
  set port [expr {[lindex $clock 0] eq "port" ? [lindex $clock 1] : ""}]
  if {$port eq ""} {
    error "eco: $name is clocked from [lindex $clock 1], which this stage does not connect"
  }
  set best ""
  set best_distance 1e18
  foreach flop $flops {
    lassign $flop other source fx fy
    if {$source ne $port} continue
    set other_name [plain_name $other]
    if {![dict exists $chain_of $other_name]} continue
    set chain [dict get $chain_of $other_name]
    if {[dict exists $chain_added $chain] && [dict get $chain_added $chain] >= $design(eco_chain_flops)} continue
    set members [dict get $chains $chain]
    if {[lindex $members end] eq $other_name} continue
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $other
    }
  }
  if {$best eq ""} {
    error "eco: no flop of $port for $name"
  }
  # The flop ahead of it in the chain lends its leaf where it has room, so the new scan path has no skew to hold.
  set leaf [[$best findITerm CLK] getNet]
  if {[ungated_clock_source [$best findITerm CLK]] eq $port && \
      (![dict exists $leaf_sinks [$leaf getName]] || [dict get $leaf_sinks [$leaf getName]] < $design(eco_leaf_sinks))} {
    dict incr leaf_sinks [$leaf getName]
  } else {
    set leaf [clock_leaf $port $x $y]
  }
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set previous [plain_name $best]
  set chain [dict get $chain_of $previous]
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $previous]
  set next [find_inst [lindex $members [expr {$position + 1}]]]
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$next findITerm SI] connect [output_net $inst QN]
  dict set chains $chain [linsert $members [expr {$position + 1}] $name]
  dict set chain_of $name $chain
  dict incr chain_added $chain
}
set handle [open $flow(out)/reports/scan_chains.tsv w]
puts $handle "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $handle "$chain\t$position\t$name\t[clock_source [[find_inst $name] findITerm CLK]]"
    incr position
  }
}
close $handle

# only new cells move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
run_hook eco_placement
estimate_parasitics -placement
report_stage ${eco_name}_placed eco
set handle [open $flow(out)/reports/${eco_name}_placed.watch.rpt w]
foreach path $design(eco_watch_paths) {
  set arguments {}
  foreach {option pattern} $path {
    lappend arguments $option [get_cells $pattern]
  }
  set worst [lindex [sta::find_timing_paths -path_delay max {*}$arguments -group_path_count 1] 0]
  puts $handle [format "%-60s %8.1f ps  %s" $path [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
}
close $handle
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $flow(out)/reports/${eco_name}_placed.timing.rpt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  save_stage ${eco_name}_placed
  exit
}

# Repairs only where a path misses, setup first, then hold. Cells of the start database are kept from them, so that
# only new cells are sized and new buffers placed.
set start_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { lappend start_insts $inst }
}
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $design(eco_setup_margin)]} {
  repair_timing -setup -skip_pin_swap -setup_margin $design(eco_setup_margin)
}
if {[sta::worst_slack_cmd min] < 0} {
  unset_case_analysis [get_ports $design(scan_enable)]
  repair_timing -hold -hold_margin 0 -setup_margin $design(eco_setup_margin)
  set_case_analysis 0 [get_ports $design(scan_enable)]
}
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_stage ${eco_name}_repaired eco
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repaired"} {
  save_stage ${eco_name}_repaired
  exit
}

# cells that the repairs added take the patch's prefix, so that the change is found by name
set repairs 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    $inst rename "${design(eco_prefix)}repair_$repairs"
    lappend added $inst
    incr repairs
  }
}

# wires of every net whose pins changed are routed again
set touched 0
dict for {name pins} [eco_net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $flow(out)/reports/$eco_name.drc.rpt -bottom_routing_layer [lindex [split $tech(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $tech(signal_layers) -] 1] -verbose 1
set_thread_count $::env(FLOW_THREADS)
filler_placement $tech(fillers)
global_connect
check_placement -verbose

# what changed against the start
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] in $fill_masters} continue
  incr kept
  if {$location ne [$inst getLocation]} { incr moved }
  if {$master ne [[$inst getMaster] getName]} { incr resized }
}
set handle [open $flow(out)/reports/$eco_name.changes w]
puts $handle "cells added\t[llength $added]\t$repairs of them by repair"
puts $handle "cells removed\t[llength $removed]"
puts $handle "start cells moved\t$moved"
puts $handle "start cells resized\t$resized"
puts $handle "nets routed again\t$touched"
close $handle
set handle [open $flow(out)/reports/$eco_name.removed w]
puts $handle [join [lsort $removed] "\n"]
close $handle
puts "eco: [llength $added] cells added ($repairs by repair), [llength $removed] removed, $moved start cells moved, $resized resized, $touched nets routed again"

# Routed timing before extraction, as an ECO times itself: a net that kept its pins and its wires keeps the start's
# extracted parasitics, and every other net takes the global-route estimate. The estimate alone read the unchanged
# nets of a few long paths 10 to 25% above their extraction, as on release 1.0's layout, where those paths were not
# among the worst. New wires' coupling to unchanged nets is left out, as the start's extraction has none.
set unchanged {}
dict for {name pins} [eco_net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} continue
  set signature [wire_signature [$block findNet $name]]
  if {$signature ne "" && $signature eq [dict get $wires_before $name]} {
    lappend unchanged $name
  }
}
set handle [open $flow(out)/reports/$eco_name.unchanged_nets w]
puts $handle [join $unchanged "\n"]
close $handle
puts [exec python3 [file join [file dirname [info script]] .. .. scripts spef_select.py] --spef $::env(ECO_START_SPEF) \
  --nets $flow(out)/reports/$eco_name.unchanged_nets --out $flow(out)/$eco_name.unchanged.spef]
puts "eco: [llength $unchanged] nets keep their pins and wires"

# the estimate alone for the RC correlation, then the stage's timing with the unchanged nets' extraction
estimate_parasitics -global_routing -spef_file $flow(out)/$eco_name.estimate.spef
write_net_capacitance $flow(out)/reports/$eco_name.net_caps.tsv
read_spef -corner slow $flow(out)/$eco_name.unchanged.spef
read_spef -corner fast $flow(out)/$eco_name.unchanged.spef
report_stage $eco_name
write_endpoint_slacks $flow(out)/reports/$eco_name.endpoints.tsv 500 eco
save_stage $eco_name
