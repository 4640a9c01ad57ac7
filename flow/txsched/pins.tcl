# pins, placed once the power grid stands
set block [ord::get_db_block]
set die_height [microns [[$block getDieArea] dy]]
set die_width [microns [[$block getDieArea] dx]]
set bitmap [macro_inst u_ready_bitmap/u_bitmap_ram/u_macro]
set bitmap_bottom [microns [[$bitmap getBBox] yMin]]
set bitmap_top [microns [[$bitmap getBBox] yMax]]
set north_row_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [microns [[$inst getBBox] yMax]] > $die_height - 0.1
      && [microns [[$inst getBBox] xMin]] > $die_width / 2} {
    set north_row_bottom [expr {min($north_row_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}

proc ports_named {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set edge_margin 2.0
set clock_group [ports_named {clk_fabric rst_core_n rst_fabric_n scan_en test_mode scan_in[*] scan_out[*]}]
set doorbell_group [ports_named {doorbell_*}]
set ahb_group [ports_named {ahb_*}]
set west_low [expr {$bitmap_bottom - $design(macro_halo)}]
set clock_top [expr {$west_low * [llength $clock_group] / ([llength $clock_group] + [llength $doorbell_group])}]

# clk_core enters at the southwest corner, next to the clock generator
# It lies on an M4 track, as long as the layer's least area asks.
set clock_y [expr {round(($edge_margin - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer $tech(pin_layers,horizontal) -location "0.048 $clock_y" -pin_size {0.096 0.024}

set_io_pin_constraint -pin_names $clock_group -region "left:[expr {$edge_margin + 1.0}]-$clock_top"
set_io_pin_constraint -pin_names $doorbell_group -region "left:$clock_top-$west_low"
set_io_pin_constraint -pin_names $ahb_group \
  -region "left:[expr {$bitmap_top + $design(macro_halo)}]-[expr {$die_height - $edge_margin}]"
set_io_pin_constraint -pin_names [ports_named {fetch_*}] -region "top:$edge_margin-[expr {$die_width / 2}]"
set_io_pin_constraint -pin_names [ports_named {fill_*}] -region "top:[expr {$die_width / 2}]-[expr {$die_width - $edge_margin}]"
set_io_pin_constraint -pin_names [ports_named {ack_*}] \
  -region "right:[expr {0.2 * $die_height}]-[expr {$north_row_bottom - $design(macro_halo)}]"
set_io_pin_constraint -pin_names [ports_named {descriptor_*}] -region "bottom:[expr {0.25 * $die_width}]-[expr {0.75 * $die_width}]"
# Supply shapes reach the die edge (rail stacks on the edge rails, macro straps on the north row), so pins keep off them.
set excluded [supply_edge_exclusions [list $tech(pin_layers,horizontal) $tech(pin_layers,vertical)] 0.2]
# The rail stacks under each M7 strap pair block every M5 track beneath it at each rail, so a north or south pin
# there has no way out on its own layer. Pins keep off the stacks of the first two rows.
lappend excluded {*}[supply_edge_exclusions [list $tech(pin_layers,vertical)] 0.1 [expr {2 * $tech(row_height)}]]
place_pins -hor_layers $tech(pin_layers,horizontal) -ver_layers $tech(pin_layers,vertical) -min_distance 1 -min_distance_in_tracks \
  {*}$excluded
