# gatesyn tools/change_synth.tcl TECH_TCL BLOCK_DIR WRAPPER CHANGE TOP OUT_DIR [PORT_BUFFERS]
lassign $argv tech_tcl block_dir wrapper change top out_dir port_buffers
source $tech_tcl
source $block_dir/setup.tcl
file mkdir $out_dir

foreach lib $tech(libs,slow) {
  read_liberty $lib
}
set masters [lsort -unique $design(spare_cluster)]
set_dont_use [get_lib_cells *]
unset_dont_use $masters
set tie [lsearch -inline $masters TIELO*]
if {$tie ne ""} {
  set_tie_cells -low [list $tie L]
}

# Outputs of a change that carry one value, and an output that is an input, share a net, since each buffer would take
# a spare.
if {$port_buffers eq "none"} {
  set_port_buffer -none
}

read_rtl -top $top $change $wrapper
set_flatten_separator /
synthesize -goal area

# The netlist goes onto the block as it stands, so the proof of its own steps must close.
set proof [report_self_check]
report_self_check > $out_dir/self_check.txt
if {$proof ne "proved"} {
  error "change synthesis: self-check is $proof, not proved"
}
report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist -flat $out_dir/$top.v
