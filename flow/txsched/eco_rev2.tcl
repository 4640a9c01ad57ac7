# revision 2: go-back-N counters, ID and the resend room, on release 1.0's routed block
set design(eco_prefix) eco_rev2_

# new registers become scan flops as the scan stage makes them, and join the nearest chain of their clock
set design(eco_scan_twins) {}
foreach size {1 2 3} {
  dict set design(eco_scan_twins) DFFHQNx${size}_ASAP7_75t_L SDFHx${size}_ASAP7_75t_L
}
set design(eco_scan_pattern) SDFH*

# cells that stay even when they drive nothing
set design(eco_keep_masters) TAPCELL*

# paths read before routing: the counters' increments and the hot-RAM forwarding path, which sets the block's slack
set design(eco_watch_paths) {
  {-to u_ahb_regs/resends_sent_count*}
  {-to u_ahb_regs/rewinds_count*}
  {-from resend_sent* -to u_ahb_regs/*}
  {-from u_context_pipe/u_hot_ram_* -to u_context_pipe/u_hot_ram_*}
  {-to u_context_pipe/op_room*}
}

# the buffer between a net of the start database and its new loads
set design(eco_load_buffer) BUFx4_ASAP7_75t_SL
# nets of the start database with more loads than this, new ones counted, reach the new loads through that buffer
set design(eco_direct_loads) 8

# Setup of the new paths is repaired with a margin, since they are timed on placement estimates until they are
# routed; repaired to 10 ps, the first run ended 12.9 ps short on the REWINDS increment after routing, and to 30 ps
# the counters kept 0.6 ps at global route.
set design(eco_setup_margin) 50

# new flops on one clock leaf at most
set design(eco_leaf_sinks) 2

# new flops in one scan chain at most: the 97 new flops over the fifteen clk_core chains
set design(eco_chain_flops) 7
