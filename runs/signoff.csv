name,figure,value
txsched,bench_descriptors_per_cycle,1
txsched,bench_hit_latency_cycles,10
txsched,bench_single_qp_descriptors_per_cycle,0.861
txsched,cell_area_um2,8195.21
txsched,core_area_um2,20299.5
txsched,die_area_um2,20299.5
txsched,excepted_endpoints,300
txsched,exceptions,17
txsched,hold_slack_ns,0.008822
txsched,max_delays_ns,1.2
txsched,period_ns,1.2
txsched,power_mw,62.3798
txsched,setup_slack_ns,0.043882
txsched,synth_cells,50311
txsched,timed_endpoints,40164
txsched,wire_length_um,402101
