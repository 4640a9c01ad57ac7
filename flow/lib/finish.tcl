source [file join [file dirname [info script]] common.tcl]

# extracted timing at the slow corner, the one that sign-off's setup is judged at, on OpenRCX's parasitics
set ::clock_tree_built 1
load_stage $::env(FLOW_FINAL_SOURCE) slow final
set_propagated_clock [all_clocks]
read_spef $flow(out)/final.spef
read_constraints final
set_propagated_clock [all_clocks]
report_stage final
write_endpoint_slacks $flow(out)/reports/final.endpoints.tsv 500 final
report_clock_skew > $flow(out)/reports/final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(out)/reports/final.electrical.rpt

write_db $flow(out)/final.odb
write_def $flow(out)/final.def
write_verilog $flow(out)/final.v
write_sdc $flow(out)/final.sdc
