source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib scan.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global_place"}]
load_stage $stage
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "layout_check: MISS $text"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the next SI pin or the port on a scan path, through up to twelve buffers and inverters that repair may have added
proc scan_successor {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $port]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINVDC|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]

# outline and utilization
set record [dict create]
set handle [open $flow(out)/reports/floorplan.tsv]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set record {*}[split $line "\t"]
}
close $handle
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
# a derivative keeps its own outline and die area goal instead of the starting utilization
if {[info exists design(die_area_max)]} {
  lassign $design(outline) outline_width outline_height
  if {abs($die_width - $outline_width) > 0.001 || abs($die_height - $outline_height) > 0.001} {
    miss [format "die %.3f x %.3f um is not the outline %.3f x %.3f um" $die_width $die_height $outline_width $outline_height]
  }
  if {$die_width * $die_height > $design(die_area_max)} {
    miss [format "die area %.1f um2 over %.1f um2" [expr {$die_width * $die_height}] $design(die_area_max)]
  }
} else {
  set expected [expr {([dict get $record cell_area] + [dict get $record macro_area]) / $design(utilization)}]
  if {abs($core_area - $expected) > 0.02 * $expected} {
    miss [format "core %.1f um2 against %.1f um2 for %.0f%% utilization" $core_area $expected [expr {100 * $design(utilization)}]]
  }
}
if {abs($die_width / $die_height - $design(aspect)) > 0.02 * $design(aspect)} {
  miss [format "outline %.2f x %.2f um is not %.2f:1" $die_width $die_height $design(aspect)]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$used / $core_area}]
if {$utilization > $design(max_utilization)} {
  miss [format "placed utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $design(max_utilization)}]]
}

# macros: names, orientation, edges, clock pins, halos, channels
set north_row {u_context_pipe/u_hot_ram_0/u_macro u_context_pipe/u_hot_ram_1/u_macro u_context_pipe/u_static_ram_0/u_macro
  u_context_pipe/u_static_ram_1/u_macro u_context_pipe/u_static_ram_2/u_macro}
set north_west {u_miss_handler/u_parked_ram/u_macro u_context_tags/u_tag_ram/u_macro}
set west_middle {u_ready_bitmap/u_bitmap_ram/u_macro}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  miss "[llength $macros] macros, not 8"
}
set boxes {}
foreach path [concat $north_row $north_west $west_middle] {
  set inst [$block findInst $path]
  if {$inst eq "NULL"} {
    miss "no macro at $path"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $path [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set orientation [$inst getOrient]
  if {$orientation ni {MX R180}} {
    miss "$path is placed $orientation, not MX or R180"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$path is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss "$path lies outside the die"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "$path is off the manufacturing grid"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $design(macro_halo) || [um [$halo yMin]] < $design(macro_halo)} {
    miss "$path has no halo of $design(macro_halo) um"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set pin [$iterm getBBox]
      if {([$pin yMin] + [$pin yMax]) / 2 > ([$box yMin] + [$box yMax]) / 2} {
        miss "$path has its clock pin [[$iterm getMTerm] getName] in its north half"
      }
    }
  }
}
set paths [dict keys $boxes]
for {set i 0} {$i < [llength $paths]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $paths]} {incr j} {
    lassign [dict get $boxes [lindex $paths $i]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $paths $j]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      miss "[lindex $paths $i] overlaps [lindex $paths $j]"
    }
  }
}
set row_center 0.0
foreach path [concat $north_row $north_west] {
  if {![dict exists $boxes $path]} continue
  lassign [dict get $boxes $path] x0 y0 x1 y1
  if {abs($y1 - $die_height) > 0.001} {
    miss "$path is not flush with the north edge"
  }
}
foreach path $north_row {
  if {[dict exists $boxes $path]} {
    lassign [dict get $boxes $path] x0 y0 x1 y1
    set row_center [expr {$row_center + ($x0 + $x1) / 2 / [llength $north_row]}]
  }
}
if {$row_center < $die_width / 2} {
  miss [format "north row centred at x %.1f um, west of the die's centre" $row_center]
}
foreach path $north_west {
  if {[dict exists $boxes $path] && [lindex [dict get $boxes $path] 2] > $die_width / 2} {
    miss "$path reaches east of the die's centre"
  }
}
foreach path $west_middle {
  if {[dict exists $boxes $path]} {
    lassign [dict get $boxes $path] x0 y0 x1 y1
    if {$x0 > 0.001 || ($y0 + $y1) / 2 < $die_height / 3 || ($y0 + $y1) / 2 > 2 * $die_height / 3} {
      miss "$path is not on the west edge, middle"
    }
  }
}

# facing pin edges share a channel of the minimum width
set row [lsort -real -index 1 [lmap path $north_row {
  if {![dict exists $boxes $path]} continue
  list $path [lindex [dict get $boxes $path] 0]
}]]
for {set i 0} {$i + 1 < [llength $row]} {incr i} {
  set west [lindex $row $i 0]
  set east [lindex $row [expr {$i + 1}] 0]
  if {[[$block findInst $west] getOrient] eq "R180" && [[$block findInst $east] getOrient] eq "MX"} {
    set gap [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
    if {$gap < $design(pin_channel) - 0.001} {
      miss [format "channel between %s and %s is %.2f um" $west $east $gap]
    }
  }
}

# keep-outs: no row too short for a tap, and once legalized no standard cell inside a macro's halo
set legalized [expr {$stage ne "global_place"}]
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {path macro} $boxes {
    lassign $macro x0 y0 x1 y1
    set halo $design(macro_halo)
    if {[um [$box xMax]] > $x0 - $halo + 0.001 && [um [$box xMin]] < $x1 + $halo - 0.001 &&
        [um [$box yMax]] > $y0 - $halo + 0.001 && [um [$box yMin]] < $y1 + $halo - 0.001} {
      miss "[plain_name $inst] lies in the halo of $path"
    }
  }
}
foreach rowobject [$block getRows] {
  set box [$rowobject getBBox]
  if {[um [$box dx]] < $design(row_min_width)} {
    miss [format "row %s is %.2f um long and gets no tap" [$rowobject getName] [um [$box dx]]]
  }
}

# pins by edge
set edges {
  clk_core left clk_fabric left rst_core_n left rst_fabric_n left scan_en left test_mode left scan_in* left scan_out* left
  doorbell_* left ahb_* left fetch_* top fill_* top ack_* right descriptor_* bottom
}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {!$placed} {
    miss "port $name is not placed"
    continue
  }
  set side [expr {$x < 0.5 ? "left" : $x > $die_width - 0.5 ? "right" : $y < 0.5 ? "bottom" : "top"}]
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} break
  }
  if {$side ne $edge} {
    miss "port $name is on the $side edge, not $edge"
  }
  if {$layer ni {M4 M5}} {
    miss "port $name is on $layer"
  }
  if {$side eq "left"} {
    lappend west_pins [list $y $name]
  }
  if {[string match fetch_* $name] && $x > $die_width / 2} {
    miss "port $name is not in the west half of the north edge"
  }
  if {[string match fill_* $name] && $x < $die_width / 2} {
    miss "port $name is not in the east half of the north edge"
  }
}
if {[lindex [lsort -real -index 0 $west_pins] 0 1] ne "clk_core"} {
  miss "clk_core is not the lowest pin of the west edge"
}

# routing layers
if {$tech(signal_layers) ne "M2-M7"} {
  miss "signal layers are $tech(signal_layers), not M2-M7"
}
set top_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
set bottom_layer [[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ne "M7" || [$bottom_layer getName] ne "M2"} {
  miss "routing layers of the database are not M2 to M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[llength $layers] == 0 || [llength [lsearch -all -not -regexp $layers {^M[89]$}]] > 0} {
    miss "$net pins are not all on M8 and M9"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      miss "[plain_name $inst]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
# before legalization the cells sit off their rails, so only the grid itself is checked
foreach net {VDD VSS} {
  set options [expr {$legalized ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} result]} {
    miss "$net grid: $result"
  }
}

# constrained endpoints and legal placement
# Scan ports have no functional budget, so in functional mode they and the first SI of each chain are left out.
set inserted {}
for {set index 0} {$index < $design(scan_chains)} {incr index} {
  lappend inserted "scan_in\[$index\]" "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net ne "NULL"} {
    lassign [scan_successor $net ""] kind object
    if {$kind eq "flop"} {
      lappend inserted "[plain_name $object]/SI"
    }
  }
}
# Asynchronous inputs carry a bound by set_max_delay instead of an input delay, so the first stage that samples each
# of them has no clocked check on its data pin either.
foreach port $design(asynchronous_inputs) {
  lappend inserted $port
}
set samplers $design(asynchronous_samplers)
set report $flow(out)/reports/layout_check.check_setup.rpt
check_setup -verbose > $report
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> item]} {
    set item [string map {\\ {}} $item]
    set sampler 0
    foreach pattern $samplers {
      if {[string match $pattern/D $item]} {
        set sampler 1
      }
    }
    if {$item ni $inserted && !$sampler} {
      miss "check_setup: $item"
    }
  } elseif {$line ne "" && ![string match "Warning: There are *" $line]} {
    miss "check_setup: $line"
  }
}
close $handle
if {$legalized && [catch {check_placement} result]} {
  miss "check_placement: $result"
}

# scan: every flop swapped, 16 chains by clock, none ending on a synchronizer
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  miss "$plain_flops flops have no scan twin"
}
set chained 0
set chain_members {}
for {set index 0} {$index < $design(scan_chains)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clock [expr {[info exists design(scan_clock,$index)] ? $design(scan_clock,$index) : $design(scan_clock,default)}]
  set length 0
  set last ""
  while {$net ne "NULL" && $length <= 100000} {
    lassign [scan_successor $net "scan_out\[$index\]"] kind object
    if {$kind eq "flop"} {
      incr length
      set last $object
      dict set chain_members $object $index
      if {[clock_source [$object findITerm CLK]] ne $clock} {
        miss "chain $index holds [plain_name $object], which is not on $clock"
      }
      set net [[$object findITerm QN] getNet]
      continue
    }
    if {$kind ne "port"} {
      miss "chain $index does not reach scan_out\[$index\]"
    }
    break
  }
  if {$length == 0} {
    miss "chain $index is empty"
  } elseif {[string match $design(synchronizer_pattern) [plain_name $last]]} {
    miss "chain $index ends on the synchronizer flop [plain_name $last]"
  }
  incr chained $length
}
set scan_flops [llength [scan_flops SDFH*]]
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops are on chains"
}

# scan_en is buffered once placement has repaired it
if {$stage ne "global_place"} {
  set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  if {$fanout > $design(max_fanout)} {
    miss "scan_en drives $fanout pins without a buffer tree"
  }
}

# spare cells: the plan's mix in each cluster, gates tied off, flops clocked and chained, every cell within reach
set spare_summary ""
if {[info exists design(spare_pitch)]} {
  set planned {}
  set clusters {}
  set handle [open $flow(out)/reports/spares.tsv]
  foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lassign [split $line "\t"] cluster x y name master
    dict set planned $name $master
    dict set clusters $cluster 1
  }
  close $handle
  set cluster_count [dict size $clusters]
  set mix {}
  foreach master $design(spare_cluster) {
    dict incr mix $master $cluster_count
  }

  # spares that a metal-only change has taken, from its stage's list
  set used {}
  if {[info exists ::env(CHECK_USED_SPARES)]} {
    foreach path $::env(CHECK_USED_SPARES) {
      set handle [open $path]
      set names [lmap line [lrange [split [string trim [read $handle]] "\n"] 1 end] {lindex [split $line "\t"] 0}]
      close $handle
      if {![llength $names]} {
        miss "the used-spare list $path names no spare"
      }
      foreach name $names {
        dict set used $name 1
      }
    }
  }
  # pins that a change holds at a constant on purpose, from its stage's list
  set ties {}
  if {[info exists ::env(CHECK_TIES)]} {
    foreach path $::env(CHECK_TIES) {
      set handle [open $path]
      foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
        lassign [split $line "\t"] name pin
        dict set ties $name/$pin 1
      }
      close $handle
    }
  }

  set spares {}
  set counts {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
      lappend spares $inst
      dict incr counts [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    set wanted [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    if {$found != $wanted} {
      miss "$found spare $master cells, not $wanted for $cluster_count clusters"
    }
  }
  dict for {name master} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "spare $name of the report is missing"
    } elseif {[[$inst getMaster] getName] ne $master} {
      miss "spare $name is [[$inst getMaster] getName], not $master"
    }
  }

  set centers {}
  set members {}
  foreach inst $spares {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    dict lappend centers $cluster [center $inst]
    dict lappend members $cluster $inst
    if {[$inst getPlacementStatus] ne "FIRM"} {
      miss "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set master [$inst getMaster]
    set flop [string match SDFH* [$master getName]]
    if {!$flop && ![$inst isDoNotTouch]} {
      miss "spare [$inst getName] is not dont_touch"
    }
    if {[$master getType] eq "CORE_TIELOW"} continue
    if {[dict exists $used [$inst getName]]} {
      dict set used [$inst getName] 2
      set output [$inst findITerm [expr {$flop ? "QN" : "Y"}]]
      set tied_inputs 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie* [$net getName]] &&
            ![dict exists $ties [$inst getName]/[[$iterm getMTerm] getName]]} {
          incr tied_inputs
        }
      }
      if {$flop && [string match spare_*_tie* [[[$inst findITerm D] getNet] getName]]} {
        miss "used spare flop [$inst getName] still has its input tied"
      } elseif {!$flop && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2)} {
        miss "used spare [$inst getName] drives nothing"
      } elseif {!$flop && $tied_inputs} {
        miss "used spare [$inst getName] keeps $tied_inputs input(s) tied"
      }
    }
    if {$flop} {
      set clock [clock_source [$inst findITerm CLK]]
      if {$clock ne "clk_core"} {
        miss "spare flop [$inst getName] is clocked from '$clock', not clk_core"
      }
      if {![dict exists $chain_members $inst]} {
        miss "spare flop [$inst getName] is on no scan chain"
      }
      set data [[$inst findITerm D] getNet]
      if {![dict exists $used [$inst getName]] && ($data eq "NULL" || ![string match spare_${cluster}_tie* [$data getName]])} {
        miss "unused spare flop [$inst getName] has its input on [expr {$data eq "NULL" ? "no net" : [$data getName]}], not its cluster's tie"
      }
      continue
    }
    if {[dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach other [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE_TIELOW" &&
              [string match spare_${cluster}_* [[$other getInst] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          miss "spare input $pin is not tied low"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        miss "spare output $pin drives [$net getName]"
      }
    }
  }

  dict for {name seen} $used {
    if {$seen != 2} {
      miss "used spare $name of the list is no spare logic cell or flop of the block"
    }
  }

  # every cluster in one row and no wider than its cells and a few sites
  # Four sites of slack let a legalizer close a gap without a miss, but the spares are fixed and should show none.
  set cluster_width 0
  foreach name $design(spare_cluster) {
    incr cluster_width [[[ord::get_db] findMaster $name] getWidth]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set span_limit [expr {$cluster_width + 4 * $site}]
  set worst_span 0
  set worst_rows 0
  dict for {cluster list} $members {
    set bottoms {}
    set x0 {}
    set x1 {}
    foreach inst $list {
      set box [$inst getBBox]
      lappend bottoms [$box yMin]
      lappend x0 [$box xMin]
      lappend x1 [$box xMax]
    }
    set row_count [llength [lsort -unique $bottoms]]
    set span [expr {[tcl::mathfunc::max {*}$x1] - [tcl::mathfunc::min {*}$x0]}]
    if {$row_count > 1 || $span > $span_limit} {
      miss [format "spare cluster %s spans %d rows and %.3f um, not one row and %.3f um" $cluster $row_count [um $span] \
        [um $span_limit]]
    }
    set worst_span [expr {max($worst_span, $span)}]
    set worst_rows [expr {max($worst_rows, $row_count)}]
  }

  # the distance of every cell to the nearest cluster's centre
  # Before legalization some cells stand over a macro, halo or cut channel, where no spare can go. They are left out
  # until legalization has moved them onto a row.
  set row_spans {}
  foreach rowobject [$block getRows] {
    set box [$rowobject getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set off_row 0
  set points {}
  dict for {cluster list} $centers {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $list {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend points [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
  }
  set reach [expr {$design(spare_reach) * $dbu}]
  set far 0
  set farthest 0.0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match spare_* [$inst getName]]} continue
    lassign [center $inst] x y
    if {!$legalized} {
      set on_row 0
      set row_y [expr {$y / $row_height * $row_height}]
      foreach span [expr {[dict exists $row_spans $row_y] ? [dict get $row_spans $row_y] : {}}] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set on_row 1
        }
      }
      if {!$on_row} {
        incr off_row
        continue
      }
    }
    set nearest inf
    foreach point $points {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      incr far
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [plain_name $inst]
    }
  }
  if {$far} {
    miss [format "%d cells are farther than %.0f um from a spare cluster, %s at %.1f um" $far $design(spare_reach) \
      $farthest_cell [um $farthest]]
  }
  set spare_summary [format ", %d spares in %d clusters, widest %.3f um in %d row%s, every cell within %.1f um" [llength $spares] \
    [llength $points] [um $worst_span] $worst_rows [expr {$worst_rows == 1 ? "" : "s"}] [um $farthest]]
  if {!$legalized} {
    append spare_summary " ($off_row off the rows)"
  }
  if {[dict size $used]} {
    append spare_summary ", [dict size $used] of them used"
  }
}

puts [format "layout_check: %s, %d misses, utilization %.1f%%, %d flops on %d chains%s" $stage $misses [expr {100 * $utilization}] \
  $chained $design(scan_chains) $spare_summary]
exit [expr {$misses ? 1 : 0}]
