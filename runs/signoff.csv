name,figure,value
txsched,bench_descriptors_per_cycle,1
txsched,bench_hit_latency_cycles,10
txsched,bench_single_qp_descriptors_per_cycle,0.86
txsched,cell_area_um2,8000.76
txsched,core_area_um2,20299.5
txsched,die_area_um2,20299.5
txsched,excepted_endpoints,16562
txsched,exceptions,14
txsched,hold_slack_ns,-0.025757
txsched,max_delays_ns,1.2
txsched,period_ns,1.2
txsched,power_mw,62.3318
txsched,setup_slack_ns,0.045608
txsched,synth_cells,48407
txsched,timed_endpoints,40067
txsched,wire_length_um,395183
