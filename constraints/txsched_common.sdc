# uncertainty
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every macro has only a typical view, so its arcs get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# design rules
# Sign-off holds every net to 76 sinks, the most that an x4 inverter drives at SS within the slew limit. Synthesis
# and the layout stages set fanout_limit_off, because a limit in force there changes the netlist and the clock-tree
# repair of release 1.0, whose layout meets it regardless.
if {![info exists ::fanout_limit_off] || !$::fanout_limit_off} {
  set_max_fanout 76 [current_design]
}

# port environment
# The block's timing views are written without the driver, or the model counts it into every arc.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port groups
set doorbell_in [get_ports {doorbell_valid doorbell_data[*]}]
set doorbell_out [get_ports doorbell_ready]
set fetch_in [get_ports fetch_ready]
set fetch_out [get_ports {fetch_valid fetch_data[*]}]
set fill_in [get_ports {fill_valid fill_data[*]}]
set fill_out [get_ports fill_ready]
set ack_in [get_ports {ack_valid ack_data[*]}]
set ack_out [get_ports ack_ready]
set descriptor_in [get_ports descriptor_ready]
set descriptor_out [get_ports {descriptor_valid descriptor_data[*]}]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# chain 0 shifts on clk_fabric, chains 1 to 15 on clk_core
set scan_in_fabric [get_ports {scan_in[0]}]
set scan_out_fabric [get_ports {scan_out[0]}]
set scan_in_core [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                             scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_out_core [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                              scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# crossings between the clocks, the same in every mode
proc registers_under {clock pattern} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

# Each synchronizer's first stage samples a level from the other domain's registers. The bound keeps the wire short
# and no hold check applies. A reset port that reaches a synchronizer has its own exceptions in each mode.
set core_synchronizers [registers_under clk_core */u_*sync*/*]
set fabric_synchronizers [registers_under clk_fabric */u_*sync*/*]
set_max_delay 1200 -ignore_clock_latency -from [all_registers -clock clk_fabric] -to $core_synchronizers
set_false_path -hold -from [all_registers -clock clk_fabric] -to $core_synchronizers
set_max_delay 1200 -ignore_clock_latency -from [all_registers -clock clk_core] -to $fabric_synchronizers
set_false_path -hold -from [all_registers -clock clk_core] -to $fabric_synchronizers

# Address, write data and read data are held stable in the bridge while the four-phase request is open,
# so the receiving domain samples them only after the handshake has passed its synchronizers.
set fabric_bridge [registers_under clk_fabric u_register_bridge/*]
set core_bridge [registers_under clk_core u_register_bridge/*]
set_max_delay 1200 -ignore_clock_latency -from $fabric_bridge -to [get_clocks clk_core]
set_false_path -hold -from $fabric_bridge -to [get_clocks clk_core]
set_max_delay 1200 -ignore_clock_latency -from $core_bridge -to [get_clocks clk_fabric]
set_false_path -hold -from $core_bridge -to [get_clocks clk_fabric]
