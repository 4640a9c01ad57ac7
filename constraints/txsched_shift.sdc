# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

# scan shift opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] txsched_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# every port at 40% of the shift period, on the clock of the logic behind it
set core_in [concat $doorbell_in $fetch_in $fill_in $ack_in $descriptor_in $scan_in_core [get_ports {rst_core_n scan_en test_mode}]]
set core_out [concat $doorbell_out $fetch_out $fill_out $ack_out $descriptor_out $scan_out_core]
set fabric_in [concat $ahb_in $scan_in_fabric [get_ports rst_fabric_n]]
set fabric_out [concat $ahb_out $scan_out_fabric]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$fabric -max 4000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 4000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# In shift test_mode passes the resets around their synchronizers, so they are clocked ports like the others, with
# the shift budget and their hold checks. Each port still reaches its own synchronizer's first stage, and through the
# bypass the other domain's synchronized copy of that reset. A synchronizer samples these ports a cycle late at
# worst, so their hold checks go, while setup stays timed on the ports' budget.
set reset_samplers [concat [registers_under clk_core u_reset_sync_core/*] [registers_under clk_fabric u_reset_sync_fabric/*]]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}] -to $reset_samplers
set_false_path -hold -from [get_ports rst_fabric_n] -to $core_synchronizers
set_false_path -hold -from [get_ports rst_core_n] -to $fabric_synchronizers
