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
          error [format "power: %s rail at y %.3f um, x %.3f to %.3f um, under a %s strap meets no %s strap" [$net getName] \
            [expr {double($y) / $dbu}] [expr {double($rail_x0) / $dbu}] [expr {double($rail_x1) / $dbu}] $strap_layer $column_layer]
        }
      }
    }
  }
  puts "power: $removed rail-long via arrays under $strap_layer straps replaced by $added vias at the $column_layer straps"
}

# Each rail stack under a strap of its net keeps its place, and every via of it with more than one cut becomes the
# kit's single via of that cut layer. Where two pads of the new stack meet in a shape that is not a rectangle, or
# cover less than the layer's minimum area, a fill covers them, grown along the layer's direction. The old stacks'
# fills go, and so do the rail-long fills that pdngen leaves behind the arrays that rail_stacks_under_straps removed.
proc narrow_rail_stacks {rail_layer strap_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set rail_level [[$tech findLayer $rail_layer] getRoutingLevel]
  set strap_level [[$tech findLayer $strap_layer] getRoutingLevel]

  set single {}
  foreach via [$tech getVias] {
    set level [[$via getBottomLayer] getRoutingLevel]
    if {[$via isDefault] && [via_cuts $via] == 1 && ![dict exists $single $level]} {
      dict set single $level $via
    }
  }

  set stacks 0
  set removed_fills 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} continue
    set straps {}
    set stripes {}
    set vias {}
    set fills {}
    set long_fills {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set place "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          if {$level >= $rail_level && $level < $strap_level} {
            dict lappend vias $place [list $level $via $box]
          }
          continue
        }
        set level [[$box getTechLayer] getRoutingLevel]
        set type [$box getWireShapeType]
        if {$type eq "DRCFILL" && $level > $rail_level && $level < $strap_level} {
          if {[$box getDX] > 2 * $dbu} {
            lappend long_fills $box
          } else {
            dict lappend fills $place $box
          }
        } elseif {$type eq "STRIPE" && $level == $strap_level && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$type eq "STRIPE" && $level > $rail_level && $level < $strap_level} {
          dict lappend stripes $level [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    foreach fill $long_fills {
      odb::dbSBox_destroy $fill
      incr removed_fills
    }

    dict for {place entries} $vias {
      lassign $place x y
      if {[lsearch -integer -index 0 $entries $rail_level] < 0 || ![point_in_boxes $straps $x $y]} continue
      set stack {}
      set changed 0
      foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry level via box
        # the vias from a strap of a lower layer up to this strap are not part of the rail stack
        if {[dict exists $stripes $level] && [point_in_boxes [dict get $stripes $level] $x $y]} continue
        if {[via_cuts $via] > 1} {
          odb::dbSBox_destroy $box
          set via [dict get $single $level]
          odb::dbSBox_create $swire $via $x $y STRIPE
          set changed 1
        }
        lappend stack $via
      }
      if {!$changed} continue
      incr stacks
      if {[dict exists $fills $place]} {
        foreach fill [dict get $fills $place] {
          odb::dbSBox_destroy $fill
        }
      }

      foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        set layer [$lower getTopLayer]
        if {[$upper getBottomLayer] ne $layer} continue
        lassign [via_pad $lower $layer] ax0 ay0 ax1 ay1
        lassign [via_pad $upper $layer] bx0 by0 bx1 by1
        set x0 [expr {min($ax0, $bx0)}]
        set y0 [expr {min($ay0, $by0)}]
        set x1 [expr {max($ax1, $bx1)}]
        set y1 [expr {max($ay1, $by1)}]
        set overlap [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
        set union [expr {($ax1 - $ax0) * ($ay1 - $ay0) + ($bx1 - $bx0) * ($by1 - $by0) - $overlap}]
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        set minimum [$layer getArea]
        if {$union == $area && $area >= $minimum} continue
        if {$area < $minimum} {
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set grow [expr {int(ceil((ceil($minimum / ($y1 - $y0)) - ($x1 - $x0)) / 2.0))}]
            incr x0 -$grow
            incr x1 $grow
          } else {
            set grow [expr {int(ceil((ceil($minimum / ($x1 - $x0)) - ($y1 - $y0)) / 2.0))}]
            incr y0 -$grow
            incr y1 $grow
          }
        }
        odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
      }
    }
  }
  puts "power: $stacks rail stacks under $strap_layer straps narrowed to single cuts, $removed_fills rail-long fills removed"
}

proc via_cuts {via} {
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return $cuts
}

# bounding box of a via's shapes on one layer, about its origin
proc via_pad {via layer} {
  set pad {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    if {$pad eq {}} {
      set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pad x0 y0 x1 y1
      set pad [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] \
        [expr {max($y1, [$box yMax])}]]
    }
  }
  return $pad
}

proc point_in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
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
