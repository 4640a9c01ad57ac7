proc plain_name {object} {
  return [string map {\\/ / \\[ [ \\] ]} [$object getName]]
}

proc bterm_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# swap plain flops for scan flops; twins maps each plain master to its scan master
proc scan_swap {twins enable_port} {
  set block [ord::get_db_block]
  set enable [bterm_net $enable_port]
  set doomed {}
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {[dict exists $twins $plain]} {
      lappend doomed $inst
    }
  }
  foreach inst $doomed {
    set master [[ord::get_db] findMaster [dict get $twins [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
  }
  puts "scan: swapped [llength $doomed] flops"
  return [llength $doomed]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc scan_flops {scan_master_pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split flops into stripes of equal count across the die, each ordered along y, alternating direction
proc order_by_location {flops count} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set stripe [lsort -integer -index 1 [lrange $keyed $first $last]]
    if {$index % 2} {
      set stripe [lreverse $stripe]
    }
    lappend chains [lmap item $stripe {lindex $item 2}]
  }
  return $chains
}

# a chain must not end on a synchronizer's first stage, so move the last plain flop to the end
proc end_off_synchronizers {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $pattern [plain_name [lindex $chain $index]]]} break
  }
  if {$index < 0} {
    error "scan: chain holds only synchronizer flops"
  }
  if {$index == $last} {
    return $chain
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

proc stitch_chain {chain scan_in scan_out} {
  set previous [bterm_net $scan_in]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $flop QN]
  }

  # scan_out is tied low before stitching: drive it from the last flop, through its port buffer if there is one
  set bterm [[ord::get_db_block] findBTerm $scan_out]
  set port_net [$bterm getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] ne "CORE_TIEHIGH" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $bterm disconnect
    $bterm connect $previous
  }
}

proc write_chains {chains path} {
  set handle [open $path w]
  puts $handle "chain\tposition\tinstance\tclock"
  set index 0
  foreach chain $chains {
    set position 0
    foreach flop $chain {
      puts $handle "$index\t$position\t[plain_name $flop]\t[clock_source [$flop findITerm CLK]]"
      incr position
    }
    incr index
  }
  close $handle
}
