source [file join [file dirname [info script]] common.tcl]

# One session writes one view: the abstract, one mode's constraints, or one mode's timing model at one corner. With
# several corners loaded, the fast model took the slow clock-to-output, which hides hold misses at the top.
set step $::env(VIEW_STEP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
if {$mode ne "func"} {
  set design(sdc) $design(sdc_$mode)
}

# abstract and netlist
if {$step eq "abstract"} {
  read_libraries $corner
  read_db $flow(out)/final.odb
  write_abstract_lef $views/$design(top).lef
  write_verilog -remove_cells [concat $tech(fillers) $tech(tap_cell)] $views/$design(top).v
  exit
}

# The model leaves the port drivers of the constraints out, or it counts the driver into every arc. The written
# constraints keep them, as sign-off reads them.
set ::clock_tree_built 1
set ::block_views [expr {$step eq "model"}]
read_libraries $corner
read_db $flow(out)/final.odb
read_spef $flow(out)/final.spef
read_constraints
set_propagated_clock [all_clocks]

if {$step eq "constraints"} {
  write_sdc $views/$design(top)_$mode.sdc
  exit
}

set name $design(top)_${mode}_$corner
write_timing_model -library_name $name -cell_name $design(top) $views/$name.lib

# The model's setup and hold checks carry the constraints' derates, but its clock-to-output and clock tree arcs come
# out at nominal delay, 30 ps short at ack_ready. Those arcs are scaled by the derates here, which needs equal cell
# and net derates, as every such arc is a chain of clock tree, flop and wire delays.
foreach file [glob [file dirname $design(sdc)]/*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_timing_derate -(early|late) (\S+) -(cell|net)_delay\s*$} $line -> kind value object]} {
      set derate($kind,$object) $value
    }
  }
  close $handle
}
foreach kind {early late} {
  if {![info exists derate($kind,cell)] || ![info exists derate($kind,net)] || $derate($kind,cell) != $derate($kind,net)} {
    error "views: the $kind cell and net derates of the constraints differ or are missing"
  }
}
set handle [open $views/$name.lib]
set lines [split [read $handle] "\n"]
close $handle
set factor ""
set scaled {}
foreach line $lines {
  if {[regexp {^\s*timing\(\)} $line]} {
    set arc ""
    set early 0
  }
  regexp {timing_type : (\w+)} $line -> arc
  if {[regexp {sdf_cond :} $line]} {
    set early 1
  }
  if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    if {$arc eq "rising_edge"} {
      set factor [expr {$early ? $derate(early,cell) : $derate(late,cell)}]
    } elseif {$arc in {min_clock_tree_path max_clock_tree_path}} {
      set factor [expr {$arc eq "min_clock_tree_path" ? $derate(early,cell) : $derate(late,cell)}]
    }
  } elseif {[regexp {^\s*\}} $line]} {
    set factor ""
  } elseif {$factor ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
    set line $head[join [lmap value [split $values ,] {format %.2f [expr {$value * $factor}]}] ,]$tail
  }
  lappend scaled $line
}
set handle [open $views/$name.lib w]
puts -nonewline $handle [join $scaled "\n"]
close $handle

# mean clock arrivals and the block's own setup slack at each port, for the view checks
set handle [open $views/$name.ports.tsv w]
puts $handle "kind\tname\tvalue_ps"
foreach clock $design(clock_ports) {
  puts $handle [format "arrival\t%s\t%.2f" $clock [mean_clock_arrival $clock]]
}
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {$port_name in $design(clock_ports)} continue
  if {[get_property $port direction] eq "input"} {
    set paths [sta::find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [sta::find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $paths]} {
    puts $handle [format "slack\t%s\t%.2f" $port_name [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
close $handle
