# clocks
create_clock -name clk_core -period 1200 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

# scan_en and test_mode are held low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] txsched_common.sdc]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# doorbells
set_input_delay {*}$core -max 540 $doorbell_in
set_input_delay {*}$core -min 0 $doorbell_in
set_output_delay {*}$core -max 540 $doorbell_out
set_output_delay {*}$core -min 0 $doorbell_out

# context fetch request
set_input_delay {*}$core -max 480 $fetch_in
set_input_delay {*}$core -min 0 $fetch_in
set_output_delay {*}$core -max 480 $fetch_out
set_output_delay {*}$core -min 0 $fetch_out

# context fill response
set_input_delay {*}$core -max 480 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 480 $fill_out
set_output_delay {*}$core -min 0 $fill_out

# ack, nak and timeout events
set_input_delay {*}$core -max 600 $ack_in
set_input_delay {*}$core -min 0 $ack_in
set_output_delay {*}$core -max 600 $ack_out
set_output_delay {*}$core -min 0 $ack_out

# descriptors
set_input_delay {*}$core -max 660 $descriptor_in
set_input_delay {*}$core -min 0 $descriptor_in
set_output_delay {*}$core -max 660 $descriptor_out
set_output_delay {*}$core -min 0 $descriptor_out

# ahb
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan ports carry functional paths only through the chain ends, 40% of each chain's clock
set_input_delay {*}$core -max 480 $scan_in_core
set_input_delay {*}$core -min 0 $scan_in_core
set_output_delay {*}$core -max 480 $scan_out_core
set_output_delay {*}$core -min 0 $scan_out_core
set_input_delay {*}$fabric -max 1000 $scan_in_fabric
set_input_delay {*}$fabric -min 0 $scan_in_fabric
set_output_delay {*}$fabric -max 1000 $scan_out_fabric
set_output_delay {*}$fabric -min 0 $scan_out_fabric

# Each reset port is sampled by its own two-flop synchronizer, so the ports are asynchronous inputs with no input
# delay, and only a bound on the wire to the first stage.
set_max_delay 1200 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
