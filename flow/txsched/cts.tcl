# clk_core: a trunk of two buffers, at the corner port and halfway to the registers' centre, whose net then feeds
# the tree. clk_fabric gets the tree alone.
proc clock_trunk {} {
  global tech
  lassign [register_centre clk_core] centre_x centre_y
  set root [list 1.0 2.0]
  set halfway [list [expr {$centre_x / 2}] [expr {$centre_y / 2}]]
  return [place_trunk clk_core $tech(clock_root_buffer) [list $root $halfway]]
}
