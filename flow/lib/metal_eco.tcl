source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints eco
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
set eco_name $::env(ECO_NAME)
source $flow(block)/$eco_name.tcl
# settings of a failing case
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
  source $::env(ECO_EDIT)
}
set block [ord::get_db_block]
set reports $flow(out)/reports
set work $flow(out)/$eco_name
file mkdir $work
set scripts [file join [file dirname [info script]] .. .. scripts]

# start records, since no cell moves
foreach record {floorplan.tsv spares.tsv scan_chains.tsv} {
  file copy -force [file join [file dirname $::env(ECO_START)] reports $record] $reports/$record
}

proc eco_fail {message} {
  global reports eco_name
  set handle [open $reports/$eco_name.failure w]
  puts $handle $message
  close $handle
  error "$eco_name: FAIL $message"
}

proc lookup_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  return $inst
}

proc find_inst {name} {
  set inst [lookup_inst $name]
  if {$inst eq "NULL"} { eco_fail "no cell $name in the start database" }
  return $inst
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center_um {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# start state
proc cell_record {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend shapes [list [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] {} {} [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

proc supply_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
lassign [split $design(eco_layers) -] bottom top
lassign [split $design(eco_route_layers) -] route_bottom route_top

set start_cells [cell_record]
set start_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_wires [$net getName] [wire_shapes $net]
}
set start_supply [supply_shapes]
set start_routing_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set start_wns [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]

# the change's ports
set ports {}
set handle [open $::env(ECO_PORTS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] port direction kind target change_port
  dict set ports $port [list $direction $kind $target $change_port]
}
close $handle
set new_ends {}
set changed_flops {}
# pins of existing cells other than a flop's D that move to the change's outputs
set rewired_pins {}
dict for {port entry} $ports {
  lassign $entry direction kind target
  if {$kind eq "drives" && [regexp {^(.*)/D$} $target -> flop] && [lookup_inst $flop] ne "NULL"} {
    set inst [find_inst $flop]
    if {![[$inst getMaster] isSequential]} {
      eco_fail "$port drives $target, and [$inst getName] is no flop"
    }
    dict set changed_flops [$inst getName] $port
    lappend new_ends "[$inst getName]/D"
  } elseif {$kind eq "drives" && [regexp {^(.*)/([^/]+)$} $target -> cell pin] && [lookup_inst $cell] ne "NULL"} {
    set inst [find_inst $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      eco_fail "$port drives $target, and [$inst getName] has no input pin $pin"
    }
    dict set rewired_pins "[$inst getName]/$pin" $port
  }
}

# worst path through a pin
proc through_slack {pin kind} {
  set paths [sta::find_timing_paths -through [get_pins $pin] -path_delay $kind -corner [expr {$kind eq "max" ? "slow" : "fast"}] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
set rewired_start {}
dict for {pin port} $rewired_pins {
  dict set rewired_start $pin [list [through_slack $pin max] [through_slack $pin min]]
}

# slack of existing paths through a net, which do not end at a changed flop and, once the change is made, do not pass
# a rewired pin
set rewired_made 0
proc existing_slack {net {kind max}} {
  global new_ends rewired_pins rewired_made
  set slack ""
  set rewired [expr {$rewired_made ? [lmap pin [dict keys $rewired_pins] {string map {\\ {}} $pin}] : {}}]
  foreach path [sta::find_timing_paths -through [get_nets [$net getName]] -path_delay $kind \
      -corner [expr {$kind eq "max" ? "slow" : "fast"}] -group_path_count 40 \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [$path pin]]
    set skip 0
    foreach pin $new_ends {
      if {[string map {\\ {}} $pin] eq $end} { set skip 1 }
    }
    if {[llength $rewired] && !$skip} {
      foreach pin [[$path path] pins] {
        if {[get_full_name $pin] in $rewired} { set skip 1 }
      }
    }
    if {$skip} continue
    set slack [format %.1f [sta::time_sta_ui [$path slack]]]
    break
  }
  return $slack
}

# spare and net inventory
proc spare_free {inst} {
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$flop && $pin ne "D"} continue
      if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && !$flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc write_inventory {path {with_ports 1}} {
  global ports changed_flops rewired_pins rewired_start tap_slack
  set block [ord::get_db_block]
  set handle [open $path w]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} continue
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_TIELOW"} continue
    set output [$inst findITerm [expr {[$master isSequential] ? "QN" : "Y"}]]
    set output_net [expr {[$output getNet] eq "NULL" ? "-" : [[$output getNet] getName]}]
    puts $handle [join [list spare [$inst getName] [$master getName] $cluster {*}[center_um $inst] [spare_free $inst] \
      $output_net] "\t"]
  }
  dict for {port entry} $ports {
    if {!$with_ports} break
    lassign $entry direction kind target
    switch -- $kind {
      register { set net [[[find_inst $target] findITerm QN] getNet] }
      dpin { set net [[[find_inst $target] findITerm D] getNet] }
      net {
        set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $target]]
        if {$net eq "NULL"} { set net [$block findNet $target] }
        if {$net eq "NULL"} { eco_fail "no net $target in the start database" }
      }
      drives {
        regexp {^(.*)/([^/]+)$} $target -> cell pin
        set inst [lookup_inst $cell]
        if {$inst eq "NULL"} continue
        puts $handle [join [list load $port "[$inst getName]/$pin" {*}[center_um $inst]] "\t"]
        if {[dict exists $rewired_start "[$inst getName]/$pin"]} {
          set slack [lindex [dict get $rewired_start "[$inst getName]/$pin"] 0]
          puts $handle [join [list slack $port [expr {$slack eq "" ? "none" : $slack}]] "\t"]
        }
        continue
      }
      default continue
    }
    if {$net eq "NULL"} { eco_fail "the net of $port ($kind $target) is missing" }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $changed_flops [[$iterm getInst] getName]]} continue
      if {[dict exists $rewired_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} continue
      puts $handle [join [list point $port [$net getName] {*}[center_um [$iterm getInst]]] "\t"]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      puts $handle [join [list point $port [$net getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]] "\t"]
    }
    set slack [existing_slack $net]
    dict set tap_slack $port [list [$net getName] $slack [existing_slack $net min]]
    puts $handle [join [list slack $port [expr {$slack eq "" ? "none" : $slack}]] "\t"]
  }
  close $handle
}

# connections of the assignment
set changed {}
set lost {}
set lifted {}
set tied_pins {}
proc apply_connections {path} {
  global changed lost lifted tied_pins
  set block [ord::get_db_block]
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name pin action net_name
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "[$inst getName] has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {$action ne "new"} { eco_fail "no net $net_name in the database" }
      set net [odb::dbNet_create $block $net_name]
    }
    foreach object [list $inst $net [$iterm getNet]] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend lifted $object
      }
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] 1
      dict set lost [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    if {[string match spare_*_tie* [$net getName]]} {
      lappend tied_pins [list [$inst getName] $pin [$net getName]]
    }
  }
  close $handle
}

# Each changed net keeps to the new wires' layers, or up to its own top layer where its start wire reaches higher,
# since a range below its wire would have the router lay the whole net again. A start net that only gains pins keeps
# its start wire through the global route, which would otherwise take parts of it off, and the router then adds the
# branches to the new pins. Nets that lose pins keep what the global route leaves of their wires.
proc top_layer {name} {
  global start_wires routing_layers
  set index 0
  if {[dict exists $start_wires $name]} {
    foreach shape [dict get $start_wires $name] {
      lassign $shape layer low high
      set index [expr {max($index, [lsearch -exact $routing_layers [expr {$low eq "" ? $layer : $high}]])}]
    }
  }
  return $index
}

proc route_changed_globally {} {
  global changed lost start_wires routing_layers route_bottom route_top eco_net_layers
  set block [ord::get_db_block]
  set eco_net_layers {}
  set kept {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set high [lindex $routing_layers [expr {max([lsearch -exact $routing_layers $route_top], [top_layer $name])}]]
    dict lappend eco_net_layers $route_bottom-$high [get_nets $name]
    if {[dict exists $start_wires $name] && ![dict exists $lost $name] && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      lappend kept $net $wire
    }
  }
  run_hook metal_eco_layers
  global_route -end_incremental
  foreach {net wire} $kept {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}

# Timing on the global routes of the changed nets and the start's extraction of every other net, as revision 2's
# stage times itself.
proc time_change {} {
  global changed work flow
  set handle [open $work/unchanged_nets w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    puts $handle [$net getName]
  }
  close $handle
  exec python3 $::scripts/spef_select.py --spef $::env(ECO_START_SPEF) --nets $work/unchanged_nets \
    --out $flow(out)/$::eco_name.unchanged.spef
  estimate_parasitics -global_routing
  read_spef -corner slow $flow(out)/$::eco_name.unchanged.spef
  read_spef -corner fast $flow(out)/$::eco_name.unchanged.spef
}

proc end_slack {pin kind} {
  set paths [sta::find_timing_paths -to [get_pins $pin] -path_delay $kind -corner [expr {$kind eq "max" ? "slow" : "fast"}] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set assignment_args [list --inventory $work/inventory.tsv --reach $design(eco_spare_reach) --buffers {*}$design(eco_buffers) \
  --prefix $design(eco_prefix) --used $reports/$eco_name.used_spares.tsv]
set critical_args {}
if {[info exists design(eco_critical_slack)]} {
  set critical_args [list --critical-slack $design(eco_critical_slack) --critical-weight $design(eco_critical_weight)]
}
set direct_taps [expr {[info exists design(eco_direct_taps)] ? $design(eco_direct_taps) : {}}]
if {[llength $direct_taps]} {
  lappend critical_args --direct-taps {*}$direct_taps
}
if {[info exists design(eco_buffered_taps)]} {
  lappend critical_args --buffered-taps {*}$design(eco_buffered_taps)
}

# spare assignment
set tap_slack {}
write_inventory $work/inventory.tsv
if {[catch {exec python3 $scripts/spare_assign.py assign --netlist $::env(ECO_GATES) --ports $::env(ECO_PORTS) \
    --flop-master $design(eco_new_flop) --tap-slack $design(eco_tap_slack) --connections $work/connections.tsv \
    {*}$critical_args {*}$assignment_args} output]} {
  puts $output
  eco_fail [lindex [split [string trim $output] "\n"] end]
}
puts $output
set handle [open $reports/$eco_name.used_spares.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master cluster role
  if {[string match "new flop *" $role]} {
    lappend new_ends "$name/D"
  }
}
close $handle

global_route -start_incremental
apply_connections $work/connections.tsv
set rewired_made 1
route_changed_globally
time_change

# Repairs from spares, a round at a time: a tap that has brought its net within the tap margin moves behind a spare
# buffer, and a new short path gets spare buffers in front of its flop.
set used_spares {}
set buffered_taps {}
set handle [open $reports/$eco_name.used_spares.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master cluster role
  dict set used_spares $name 1
  if {[regexp {^tap buffer of (\S+)} $role -> tapped]} {
    dict set buffered_taps $tapped 1
  }
}
close $handle
set per_buffer $design(eco_hold_buffer_ps)
for {set round 1} {$round <= $design(eco_repair_rounds)} {incr round} {
  set requests {}
  dict for {port entry} $tap_slack {
    set name [lindex $entry 0]
    set net [$block findNet $name]
    if {[dict exists $buffered_taps $name] || [dict exists $lost $name] || $port in $direct_taps} continue
    set slack [existing_slack $net]
    if {$slack eq "" || $slack >= $design(eco_tap_slack)} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[dict exists $used_spares [[$iterm getInst] getName]]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[join [center_um [$iterm getInst]] ,]"
      }
    }
    set first [split [lindex [split [lindex $pins 0] @] 1] ,]
    set best ""
    foreach iterm [$net getITerms] {
      if {[dict exists $used_spares [[$iterm getInst] getName]]} continue
      lassign [center_um [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $first 0]) + abs($y - [lindex $first 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set point [list $x $y]
      }
    }
    lappend requests [join [list tap $name {*}$point {*}$pins] "\t"]
    dict set buffered_taps $name 1
    puts [format "%s: round %d, the tap leaves %s with %.1f ps of setup slack" $eco_name $round $name $slack]
  }
  foreach pin $new_ends {
    set slack [end_slack $pin min]
    if {$slack eq "" || $slack >= $design(eco_hold_margin)} continue
    regexp {^(.*)/D$} $pin -> flop
    set iterm [[find_inst $flop] findITerm D]
    set net [$iterm getNet]
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    set count [expr {max(1, int(ceil(($design(eco_hold_margin) - $slack) / $per_buffer)))}]
    lappend requests [join [list hold [[$iterm getInst] getName] D [$net getName] {*}[center_um [$iterm getInst]] \
      {*}[center_um $driver] $count] "\t"]
    puts [format "%s: round %d, %s misses hold by %.1f ps, %d buffer(s)" $eco_name $round $pin \
      [expr {$design(eco_hold_margin) - $slack}] $count]
  }
  if {![llength $requests]} break
  if {$round == $design(eco_repair_rounds)} {
    eco_fail "the new paths or the taps still miss after [expr {$round - 1}] rounds of spare buffers"
  }
  set handle [open $work/repair_$round.tsv w]
  puts $handle "kind\tfields"
  puts $handle [join $requests "\n"]
  close $handle
  write_inventory $work/repair_inventory.tsv 0
  if {[catch {exec python3 $scripts/spare_assign.py repair --requests $work/repair_$round.tsv --round $round \
      --connections $work/repair_connections_$round.tsv {*}[lreplace $assignment_args 1 1 $work/repair_inventory.tsv]} \
      output]} {
    puts $output
    eco_fail [lindex [split [string trim $output] "\n"] end]
  }
  puts $output
  set handle [open $reports/$eco_name.used_spares.tsv]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict set used_spares [lindex [split $line "\t"] 0] 1
  }
  close $handle
  global_route -start_incremental
  apply_connections $work/repair_connections_$round.tsv
  route_changed_globally
  time_change
}

# new paths and taps at global route
stage_margin "" setup_margin
set handle [open $reports/$eco_name.groute_paths.tsv w]
puts $handle "endpoint\tsetup_ss_ps\thold_ff_ps"
set worst_setup ""
set worst_hold ""
foreach pin $new_ends {
  set setup [end_slack $pin max]
  set hold [end_slack $pin min]
  puts $handle [format "%s\t%s\t%s" [string map {\\ {}} $pin] $setup $hold]
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
}
close $handle
set handle [open $reports/$eco_name.groute_taps.tsv w]
puts $handle "port\tnet\tstart_setup_ss_ps\tgroute_setup_ss_ps\tstart_hold_ff_ps\tgroute_hold_ff_ps"
set tap_misses {}
dict for {port entry} $tap_slack {
  lassign $entry name first first_hold
  set net [$block findNet $name]
  set now [existing_slack $net]
  set now_hold [existing_slack $net min]
  puts $handle [join [lmap value [list $port $name $first $now $first_hold $now_hold] {expr {$value eq "" ? "-" : $value}}] "\t"]
  if {($now ne "" && $now < 0) || ($now_hold ne "" && $now_hold < 0)} { lappend tap_misses $name }
}
close $handle
set pins [lmap pin $new_ends {get_pins $pin}]
report_checks -path_delay max -corner slow -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/$eco_name.groute_paths.rpt
report_checks -path_delay min -corner fast -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -format full_clock_expanded >> $reports/$eco_name.groute_paths.rpt
dict for {pin port} $rewired_pins {
  if {[dict get $rewired_start $pin] eq {{} {}}} continue
  report_checks -path_delay max -corner slow -through [get_pins $pin] -format full_clock_expanded \
    >> $reports/$eco_name.groute_paths.rpt
}
# rewired paths, through each moved pin, at the start and at global route
set handle [open $reports/$eco_name.rewired_paths.tsv w]
puts $handle "pin\tport\tstart_setup_ss_ps\tgroute_setup_ss_ps\tstart_hold_ff_ps\tgroute_hold_ff_ps"
dict for {pin port} $rewired_pins {
  lassign [dict get $rewired_start $pin] pin_setup pin_hold
  set setup [through_slack $pin max]
  set hold [through_slack $pin min]
  puts $handle [join [lmap value [list [string map {\\ {}} $pin] $port $pin_setup $setup $pin_hold $hold] \
    {expr {$value eq "" ? "-" : $value}}] "\t"]
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
}
close $handle
set groute_wns [sta::worst_slack_cmd max]
set groute_hold [sta::worst_slack_cmd min]
puts [format "%s: global route, new paths worst setup %s ps (SS), worst hold %s ps (FF); block wns %.1f ps, hold %.1f ps" \
  $eco_name $worst_setup $worst_hold [sta::time_sta_ui $groute_wns] [sta::time_sta_ui $groute_hold]]
stage_margin eco repair_margin
if {$worst_setup ne "" && $worst_setup < 0} {
  eco_fail "a new path misses setup by [expr {-$worst_setup}] ps at global route ($reports/$eco_name.groute_paths.rpt)"
}
if {[llength $tap_misses]} {
  eco_fail "tapped nets miss setup or hold at global route: [join $tap_misses {, }]"
}

# Detailed routing of the changed nets alone. The router moves routed neighbours to clear its own violations, so every
# other net's wire is marked FIXED for the route, which keeps it as an obstacle, and is marked back afterwards.
set held {}
foreach net [$block getNets] {
  if {!$design(eco_hold_nets)} break
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[$net getWireType] ne "FIXED"} {
    $net setWireType FIXED
    lappend held $net
  }
}
set_thread_count $::env(FLOW_ROUTE_THREADS)
set tech_db [ord::get_db_tech]
detailed_route -output_drc $reports/$eco_name.drc.rpt \
  -bottom_routing_layer [[$tech_db findRoutingLayer [lindex $start_routing_layers 0]] getName] \
  -top_routing_layer [[$tech_db findRoutingLayer [lindex $start_routing_layers 1]] getName] \
  -droute_end_iter $design(eco_route_iterations) -verbose 1
set_thread_count $::env(FLOW_THREADS)
# The router keeps its layer range in the design, so the block's own range is set back.
$block setMinRoutingLayer [lindex $start_routing_layers 0]
$block setMaxRoutingLayer [lindex $start_routing_layers 1]
foreach net $held {
  $net setWireType ROUTED
}
foreach object $lifted {
  $object setDoNotTouch 1
}

# checks against the start
set problems {}
set end_cells [cell_record]
set moved_cells 0
set removed_cells 0
dict for {name record} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed_cells
  } elseif {[dict get $end_cells $name] ne $record} {
    incr moved_cells
    puts "$eco_name: cell $name changed from {$record} to {[dict get $end_cells $name]}"
  }
}
set added_cells [expr {[dict size $end_cells] - [dict size $start_cells] + $removed_cells}]
if {$moved_cells || $removed_cells || $added_cells} {
  lappend problems "$added_cells cells added, $removed_cells removed and $moved_cells moved, turned, resized or unfixed"
}

set moved_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  if {![dict exists $start_wires [$net getName]] || [wire_shapes $net] ne [dict get $start_wires [$net getName]]} {
    lappend moved_nets [$net getName]
  }
}
if {[llength $moved_nets]} {
  lappend problems "[llength $moved_nets] nets outside the change moved (the change cannot be routed without moving another), first [lrange $moved_nets 0 4]"
}
if {[supply_shapes] ne $start_supply} {
  lappend problems "the supply grid changed"
}

# shapes changed by layer
# Vias may land on the layer below the range, at the cells' pins.
set allowed {}
set index [lsearch -exact $routing_layers $bottom]
foreach layer [lrange $routing_layers $index [lsearch -exact $routing_layers $top]] {
  dict set allowed $layer 1
}
set below [lindex $routing_layers [expr {$index - 1}]]
set layer_changes {}
set outside {}
set unrouted {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set connected [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$connected > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
  set before {}
  foreach shape [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}] {
    dict incr before $shape
  }
  set after {}
  foreach shape [wire_shapes $net] {
    dict incr after $shape
  }
  foreach item [concat [lmap shape [dict keys $after] {if {[dict exists $before $shape]} continue; list $shape +}] \
      [lmap shape [dict keys $before] {if {[dict exists $after $shape]} continue; list $shape -}]] {
    lassign $item shape sign
    lassign $shape layer low high
    dict incr layer_changes "$layer $sign"
    if {($low eq "" && ![dict exists $allowed $layer]) ||
        ($low ne "" && (![dict exists $allowed $high] || (![dict exists $allowed $low] && $low ne $below)))} {
      lappend outside "$name $sign$layer"
    }
  }
}
set layer_text [join [lmap key [lsort [dict keys $layer_changes]] {format "%s%s %d" [lindex $key 1] [lindex $key 0] \
  [dict get $layer_changes $key]}] ", "]
set handle [open $reports/$eco_name.outside_layers w]
puts $handle [join [lsort -unique $outside] "\n"]
close $handle
if {[llength $outside]} {
  lappend problems "[llength $outside] shapes of changed nets changed outside $design(eco_layers): [lrange [lsort -unique $outside] 0 4]"
}
if {[llength $unrouted]} {
  lappend problems "changed nets without wire: [lrange $unrouted 0 4]"
}
set violations 0
if {[file exists $reports/$eco_name.drc.rpt]} {
  set handle [open $reports/$eco_name.drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $handle
}
if {$violations} {
  lappend problems "$violations routing violations left ($reports/$eco_name.drc.rpt); the changed nets cannot be routed without moving another"
}

# report
set handle [open $reports/$eco_name.changed_nets w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
# pins that the change holds at a constant from a spare cluster's tie cell
set handle [open $reports/$eco_name.ties.tsv w]
puts $handle "instance\tpin\tnet"
foreach tie $tied_pins {
  puts $handle [join $tie "\t"]
}
close $handle
set handle [open $reports/$eco_name.new_endpoints w]
puts $handle [join [lmap pin $new_ends {string map {\\ {}} $pin}] "\n"]
close $handle
set handle [open $reports/$eco_name.changes w]
set handle_used [open $reports/$eco_name.used_spares.tsv]
set used_count [expr {[llength [split [string trim [read $handle_used]] "\n"]] - 1}]
close $handle_used
puts $handle "cells added\t$added_cells"
puts $handle "cells removed\t$removed_cells"
puts $handle "start cells moved\t$moved_cells"
puts $handle "spares used\t$used_count"
puts $handle "nets routed again\t[dict size $changed]"
puts $handle "other nets moved\t[llength $moved_nets]"
puts $handle "layers allowed\t$design(eco_layers)"
puts $handle "shapes added and taken off\t$layer_text"
puts $handle "routing violations\t$violations"
puts $handle [format "block wns start %.1f ps, at global route %.1f ps" [sta::time_sta_ui $start_wns] [sta::time_sta_ui $groute_wns]]
puts $handle [format "block hold start %.1f ps, at global route %.1f ps" [sta::time_sta_ui $start_hold] [sta::time_sta_ui $groute_hold]]
close $handle
puts "$eco_name: [dict size $changed] nets routed again, [llength $moved_nets] other nets moved, $violations violations, shapes added and taken off $layer_text"
if {[llength $problems]} {
  eco_fail [join $problems "; "]
}

# applied change against synthesis
write_verilog $work/netlist.v
if {[catch {exec python3 $scripts/spare_eco_check.py --netlist $work/netlist.v --gates $::env(ECO_GATES) \
    --ports $::env(ECO_PORTS) --inventory $work/inventory.tsv --used $reports/$eco_name.used_spares.tsv} output]} {
  puts $output
  eco_fail [lindex [split [string trim $output] "\n"] end]
}
puts $output

# routed timing before extraction
estimate_parasitics -global_routing -spef_file $flow(out)/$eco_name.estimate.spef
write_net_capacitance $reports/$eco_name.net_caps.tsv
read_spef -corner slow $flow(out)/$eco_name.unchanged.spef
read_spef -corner fast $flow(out)/$eco_name.unchanged.spef
report_stage $eco_name
write_endpoint_slacks $reports/$eco_name.endpoints.tsv 500 eco
save_stage $eco_name
