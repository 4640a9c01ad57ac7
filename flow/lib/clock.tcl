proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_clock_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      return 1
    }
  }
  return 0
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate [$iterm getInst]]}]
}

# Macro clock pins leave the net before the tree is built, or the tree builder gives them a tree of their own
# and clocks them ahead of the registers.
proc detach_macro_clocks {ports} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach port $ports {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
  }
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getName] ni $clock_nets} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# leaf nets of the tree grown from a net, through buffers and inverters but not through clock gates
proc tree_leaves {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      set registers 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register_clock $iterm]} {
          incr registers
        } elseif {[is_clock_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      if {$registers} {
        lappend leaves $current
      }
    }
    set frontier $next
  }
  return $leaves
}

# Each macro clock pin hangs on the register tree through a strong buffer of its own beside the nearest leaf buffer,
# fed from that buffer's input. On the leaf net itself the macro's pin load would slow every register there.
proc attach_macro_clocks {detached cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach entry $detached {
    lassign $entry iterm net_name
    dict lappend groups "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $net_name" $iterm
  }
  set index 0
  dict for {key iterms} $groups {
    lassign $key inst_name net_name
    set leaves [tree_leaves [$block findNet $net_name]]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best "NULL"
    set best_distance 0
    foreach leaf $leaves {
      set driver [clock_net_driver $leaf]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "clock: no leaf buffer under $net_name for $inst_name"
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on macro_clock_buffer_%d, beside %s, %.1f um away" $inst_name $index [$best getName] \
      [expr {double($best_distance) / $dbu}]]
    incr index
  }
}

# Trunk from the clock port toward a point, one buffer at each given place; returns the nets that the buffers drive.
proc place_trunk {port cell places} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set nets {}
  set index 0
  foreach place $places {
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location $place \
      -buffer_name ${port}_trunk_$index -net_name ${port}_trunk_$index]
    set inst [$block findInst [get_full_name $buffer]]
    set net [[$inst findITerm Y] getNet]
    lappend nets [$net getName]
    incr index
  }
  return $nets
}

# centre of the registers that a clock port reaches, through buffers and clock gates, in microns
proc register_centre {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register_clock $iterm]} {
          lassign [$inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        } elseif {[is_clock_gate $inst] || [is_clock_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {!$count} {
    error "clock: $port reaches no register"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
