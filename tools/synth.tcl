# gatesyn tools/synth.tcl TECH_TCL FILE_LIST TOP SDC OUT_DIR THREADS
lassign $argv tech_tcl file_list top sdc out_dir threads
source $tech_tcl
file mkdir $out_dir
set_thread_count $threads

# libraries: cells first, since the first file sets the time unit
foreach lib $tech(libs,slow) {
  read_liberty $lib
}
set_dont_use $tech(dont_use)
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# sources
set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $handle
read_rtl -top $top {*}$files
set_flatten_separator /

# units stay grouped by instance, with logic still optimised across their borders
set_keep_hierarchy -all -across

# registers stay as written, so that the sign-off rtl check and the scan swap find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Release 1.0's netlist was synthesized without the constraints' fan-out limit, and any limit below about 350 changes it.
set ::fanout_limit_off 1
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
