proc scan_swap_flops {} {
  global tech
  set twins {}
  foreach size {1 2 3} {
    dict set twins DFFHQNx${size}_ASAP7_75t_L SDFHx${size}_ASAP7_75t_L
  }
  scan_swap $twins scan_en
}

# chain 0 holds the clk_fabric flops, chains 1 to 15 the clk_core flops, stitched by location
proc scan_stitch_chains {report} {
  global design
  set fabric {}
  set core {}
  foreach flop [scan_flops SDFH*] {
    set clock [clock_source [$flop findITerm CLK]]
    switch -- $clock {
      clk_fabric { lappend fabric $flop }
      clk_core { lappend core $flop }
      default { error "scan: [plain_name $flop] is clocked from '$clock'" }
    }
  }
  set chains [list [lindex [order_by_location $fabric 1] 0]]
  set chains [concat $chains [order_by_location $core [expr {$design(scan_chains) - 1}]]]
  set chains [lmap chain $chains {end_off_synchronizers $chain $design(synchronizer_pattern)}]
  set index 0
  foreach chain $chains {
    stitch_chain $chain "scan_in\[$index\]" "scan_out\[$index\]"
    incr index
  }
  write_chains $chains $report
  puts "scan: [llength $fabric] clk_fabric flops in chain 0, [llength $core] clk_core flops in chains 1 to [expr {$design(scan_chains) - 1}]"
}
