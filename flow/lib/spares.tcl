# rows with their free spans: the row less fixed cells, macros with their halos and hard placement blockages
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]

  # obstacles by the bottom of each row that they cross
  # A soft or partial blockage is left open, because it only limits the density of the cells placed over it.
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lappend boxes $edges
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set obstacles {}
  foreach edges $boxes {
    lassign $edges x0 y0 x1 y1
    for {set y [expr {$base + max(0, ($y0 - $base) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
      if {$y + $row_height > $y0} {
        dict lappend obstacles $y [list $x0 $x1]
      }
    }
  }

  set result {}
  foreach row $rows {
    set box [$row getBBox]
    set spans {}
    set left [$box xMin]
    set blocked [expr {[dict exists $obstacles [$box yMin]] ? [dict get $obstacles [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x0 x1
      if {$x0 > $left} {
        lappend spans [list $left [expr {min($x0, [$box xMax])}]]
      }
      set left [expr {max($left, $x1)}]
    }
    if {$left < [$box xMax]} {
      lappend spans [list $left [$box xMax]]
    }
    lappend result [list [$box xMin] [$box yMin] [$box yMax] [[$row getSite] getWidth] [$row getOrient] $spans]
  }
  return $result
}

# the row and lower left corner of the free spot nearest to a grid point, within half a pitch, or nothing
proc spare_spot {rows x y width window} {
  set best {}
  set best_distance 0
  set index 0
  foreach row $rows {
    lassign $row origin bottom top site orientation spans
    set row_y [expr {($bottom + $top) / 2}]
    if {abs($row_y - $y) > $window} {
      incr index
      continue
    }
    foreach span $spans {
      lassign $span x0 x1
      set low [expr {$origin + ($x0 - $origin + $site - 1) / $site * $site}]
      set high [expr {$origin + ($x1 - $width - $origin) / $site * $site}]
      if {$low > $high} continue
      set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set left [expr {max($low, min($high, $left))}]
      set center_x [expr {$left + $width / 2}]
      if {abs($center_x - $x) > $window} continue
      set distance [expr {hypot($center_x - $x, $row_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $left $bottom $orientation]
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

proc insert_spares {report} {
  global design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($design(spare_pitch) * $dbu)}]
  set width 0
  foreach name $design(spare_cluster) {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  set die [$block getDieArea]
  set clock [[$block findBTerm clk_core] getNet]
  set enable [[$block findBTerm scan_en] getNet]

  # grid centred on the die, so that no edge is more than half a pitch from a point
  set columns [expr {int(ceil(double([$die dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$die dy]) / $pitch))}]
  set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]

  set free [spare_rows]
  set kept {}
  set handle [open $report w]
  puts $handle "cluster\tx\ty\tinstance\tmaster"
  set cluster 0
  set total 0
  set flops 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]

      # A point over a macro, its halo, a tap or a cut channel takes the nearest span of one row that holds the whole
      # cluster within half a pitch, which keeps the cells along the macro's edge covered.
      set spot [spare_spot $free $x $y $width [expr {$pitch / 2}]]
      if {$spot eq ""} continue
      lassign $spot row_index left bottom orientation
      set center_x [expr {double($left + $width / 2) / $dbu}]
      set center_y [expr {double($bottom) / $dbu + $::tech(row_height) / 2}]

      # the cluster's sites leave the free spans
      set spans {}
      foreach span [lindex $free $row_index 5] {
        lassign $span span_x0 span_x1
        if {$span_x1 <= $left || $span_x0 >= $left + $width} {
          lappend spans $span
          continue
        }
        if {$span_x0 < $left} {
          lappend spans [list $span_x0 $left]
        }
        if {$span_x1 > $left + $width} {
          lappend spans [list [expr {$left + $width}] $span_x1]
        }
      }
      lset free $row_index 5 $spans

      # Cells side by side in the order of the mix, fixed at once. Legalization then moves the placed cells off them
      # instead of spreading the cluster over the rows around it.
      set ties {}
      set cells {}
      set index 0
      foreach name $design(spare_cluster) {
        set master [[ord::get_db] findMaster $name]
        set inst [odb::dbInst_create $block $master "spare_${cluster}_$index"]
        $inst setOrient $orientation
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        set left [expr {$left + [$master getWidth]}]
        if {[$master getType] eq "CORE_TIELOW"} {
          set net [odb::dbNet_create $block "spare_${cluster}_tie[llength $ties]"]
          [$inst findITerm [lindex $::tech(tie_low) 1]] connect $net
          lappend ties $net
        }
        lappend cells $inst
        puts $handle [format "%d\t%.3f\t%.3f\tspare_%d_%d\t%s" $cluster $center_x $center_y $cluster $index $name]
        incr index
      }
      if {![llength $ties]} {
        error "spares: the cluster mix holds no tie-low cell"
      }

      # inputs tied low in turn over the cluster's tie cells, flops clocked and enabled for the stitcher
      set load 0
      foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_TIELOW"} {
          lappend kept $inst
          continue
        }
        set flop [string match SDFH* [$master getName]]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          if {$flop && $pin eq "CLK"} {
            $iterm connect $clock
          } elseif {$flop && $pin eq "SE"} {
            $iterm connect $enable
          } elseif {$flop && $pin eq "SI"} {
            continue
          } else {
            $iterm connect [lindex $ties [expr {$load % [llength $ties]}]]
            incr load
          }
        }
        if {$flop} {
          incr flops
        } else {
          lappend kept $inst
        }
      }
      lappend kept {*}$ties
      incr total [llength $cells]
      incr cluster
    }
  }
  close $handle

  # dont_touch refuses new connections, so it is set once the supplies are connected too
  global_connect
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "spares: $total cells in $cluster clusters, pitch $design(spare_pitch) um, $flops flops"
}
