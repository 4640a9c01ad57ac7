source [file join [file dirname [info script]] common.tcl]

# one corner a session, or the timing model takes the slow clock-to-output at the fast corner too
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# The port drivers stay out, or the timing model counts the driver into every arc.
set ::clock_tree_built 1
set ::block_views 1
read_libraries $corner
read_db $flow(out)/final.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $flow(out)/final.spef
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $views/$design(top)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/$design(top).lef
  write_verilog $views/$design(top).v
  write_sdc $views/$design(top).sdc
  file copy -force $flow(out)/final.spef $views/$design(top).spef
}
