# pdngen stacks a rail up to a crossing strap only where no strap of an intermediate layer lies in the way. On a
# layer that runs along the rails, a strap centred on a rail of its own net therefore blocks that rail's stacks, and
# the connect from the rail to that strap becomes one via array along the whole rail, with wrong-way bars on the
# layers between. This replaces each such array by the ordinary rail stack at every crossing strap of its net.
proc rail_stacks_under_straps {rail_layer strap_layer column_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set rail_level [[$tech findLayer $rail_layer] getRoutingLevel]
  set strap_level [[$tech findLayer $strap_layer] getRoutingLevel]
  set margin [expr {$dbu / 4}]
  set added 0
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} continue
    set rails {}
    set straps {}
    set columns {}
    set arrays {}
    set stacks {}
    set fills {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} continue
          set level [[$via getBottomLayer] getRoutingLevel]
          if {$level < $rail_level || $level >= $strap_level} continue
          if {[$box getDX] > 2 * $dbu} {
            lappend arrays $box
          } else {
            dict lappend stacks "$x $y" [list $level $via]
          }
          continue
        }
        # pdngen fills the corners of a stack's pads so that each layer stays rectangular
        if {[$box getWireShapeType] eq "DRCFILL"} {
          dict lappend fills "$x $y" [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          continue
        }
        if {[$box getWireShapeType] ni {STRIPE FOLLOWPIN}} continue
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layer [[$box getTechLayer] getName]
        if {$layer eq $rail_layer} {
          lappend rails $shape
        } elseif {$layer eq $strap_layer && [$box getDX] > [$box getDY]} {
          lappend straps $shape
        } elseif {$layer eq $column_layer && [$box getDY] > [$box getDX]} {
          lappend columns $shape
        }
      }
    }
    if {$straps eq {}} continue

    # an ordinary rail stack of this net, from the rail to the strap layer
    set stack {}
    set stack_fills {}
    set wanted {}
    for {set level $rail_level} {$level < $strap_level} {incr level} {
      lappend wanted $level
    }
    dict for {place entries} $stacks {
      set sorted [lsort -integer -index 0 $entries]
      if {[lmap entry $sorted {lindex $entry 0}] eq $wanted} {
        set stack [lmap entry $sorted {lindex $entry 1}]
        lassign $place stack_x stack_y
        if {[dict exists $fills $place]} {
          foreach fill [dict get $fills $place] {
            lassign $fill layer x0 y0 x1 y1
            lappend stack_fills [list $layer [expr {$x0 - $stack_x}] [expr {$y0 - $stack_y}] [expr {$x1 - $stack_x}] [expr {$y1 - $stack_y}]]
          }
        }
        break
      }
    }
    if {$stack eq {}} {
      error "power: no rail stack on [$net getName] to copy"
    }

    foreach array $arrays {
      odb::dbSBox_destroy $array
      incr removed
    }
    foreach rail $rails {
      lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
      set y [expr {($rail_y0 + $rail_y1) / 2}]
      foreach strap $straps {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        if {$y <= $strap_y0 || $y >= $strap_y1 || $strap_x1 <= $rail_x0 || $strap_x0 >= $rail_x1} continue
        set x0 [expr {max($rail_x0, $strap_x0) + $margin}]
        set x1 [expr {min($rail_x1, $strap_x1) - $margin}]
        set placed 0
        foreach column $columns {
          lassign $column column_x0 column_y0 column_x1 column_y1
          set x [expr {($column_x0 + $column_x1) / 2}]
          if {$x < $x0 || $x > $x1 || $y < $column_y0 || $y > $column_y1} continue
          foreach via $stack {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr added
          }
          foreach fill $stack_fills {
            lassign $fill layer left bottom right top
            odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] DRCFILL
          }
          incr placed
        }
        if {!$placed} {
          error [format "power: %s rail at y %.3f um under a %s strap meets no %s strap" [$net getName] \
            [expr {double($y) / $dbu}] $strap_layer $column_layer]
        }
      }
    }
  }
  puts "power: $removed rail-long via arrays under $strap_layer straps replaced by $added vias at the $column_layer straps"
}

# place_pins exclusions along every die edge where a supply shape on one of the pin layers comes within depth of it,
# widened by margin on either side; depth is the margin unless given
proc supply_edge_exclusions {layers margin {depth ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$depth eq ""} {
    set depth $margin
  }
  set widen [expr {round($margin * $dbu)}]
  set reach [expr {round($depth * $dbu)}]
  set levels [lmap layer $layers {[[ord::get_db_tech] findLayer $layer] getRoutingLevel}]
  set excluded {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set low [[$via getBottomLayer] getRoutingLevel]
          set high [[$via getTopLayer] getRoutingLevel]
          set touches 0
          foreach level $levels {
            if {$level >= $low && $level <= $high} {
              set touches 1
            }
          }
          if {!$touches} continue
        } elseif {[[$box getTechLayer] getName] ni $layers} {
          continue
        }
        set x0 [expr {double([$box xMin] - $widen) / $dbu}]
        set x1 [expr {double([$box xMax] + $widen) / $dbu}]
        set y0 [expr {double([$box yMin] - $widen) / $dbu}]
        set y1 [expr {double([$box yMax] + $widen) / $dbu}]
        if {[$box yMax] + $reach >= [$die yMax]} { lappend excluded top:[format %.3f-%.3f $x0 $x1] }
        if {[$box yMin] - $reach <= [$die yMin]} { lappend excluded bottom:[format %.3f-%.3f $x0 $x1] }
        if {[$box xMin] - $reach <= [$die xMin]} { lappend excluded left:[format %.3f-%.3f $y0 $y1] }
        if {[$box xMax] + $reach >= [$die xMax]} { lappend excluded right:[format %.3f-%.3f $y0 $y1] }
      }
    }
  }
  set options {}
  foreach interval [lsort -unique $excluded] {
    lappend options -exclude $interval
  }
  return $options
}
