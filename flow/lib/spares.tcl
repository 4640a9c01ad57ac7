# the lower left corner of a row spot nearest to a grid point, within half a pitch, or nothing
proc spare_spot {x y width window} {
  set best {}
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} continue
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $window} continue
    set site [[$row getSite] getWidth]
    set left [expr {$x - $width / 2}]
    set left [expr {max([$box xMin], min([$box xMax] - $width, $left))}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    set center_x [expr {$left + $width / 2}]
    if {abs($center_x - $x) > $window} continue
    set distance [expr {hypot($center_x - $x, $row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $left [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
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

      # A point over a macro, its halo or a cut channel takes the nearest row with room within half a pitch,
      # which keeps the cells along the macro's edge covered.
      set spot [spare_spot $x $y $width [expr {$pitch / 2}]]
      if {$spot eq ""} continue
      lassign $spot left bottom orientation
      set center_x [expr {double($left + $width / 2) / $dbu}]
      set center_y [expr {double($bottom) / $dbu + $::tech(row_height) / 2}]

      # cells side by side in the order of the mix
      set ties {}
      set cells {}
      set index 0
      foreach name $design(spare_cluster) {
        set master [[ord::get_db] findMaster $name]
        set inst [odb::dbInst_create $block $master "spare_${cluster}_$index"]
        $inst setOrient $orientation
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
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
