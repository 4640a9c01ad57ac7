name,figure,value
txsched,bench_descriptors_per_cycle,1
txsched,bench_hit_latency_cycles,10
txsched,bench_single_qp_descriptors_per_cycle,0.861
txsched,cell_area_um2,8207.4
txsched,core_area_um2,20299.5
txsched,die_area_um2,20299.5
txsched,excepted_endpoints,294
txsched,exceptions,17
txsched,hold_slack_ns,0.008544
txsched,max_delays_ns,1.2
txsched,period_ns,1.2
txsched,power_mw,62.686
txsched,setup_slack_ns,0.027004
txsched,synth_cells,50108
txsched,timed_endpoints,40345
txsched,wire_length_um,412639
txsched_compact,bench_descriptors_per_cycle,1
txsched_compact,bench_hit_latency_cycles,10
txsched_compact,bench_single_qp_descriptors_per_cycle,0.861
txsched_compact,cell_area_um2,8338.51
txsched_compact,core_area_um2,17251.8
txsched_compact,die_area_um2,17251.8
txsched_compact,excepted_endpoints,298
txsched_compact,exceptions,17
txsched_compact,hold_slack_ns,0.005024
txsched_compact,max_delays_ns,1.2
txsched_compact,period_ns,1.2
txsched_compact,power_mw,62.6303
txsched_compact,setup_slack_ns,0.046964
txsched_compact,synth_cells,50771
txsched_compact,timed_endpoints,40859
txsched_compact,wire_length_um,386900
txsched_compact_rev3,bench_descriptors_per_cycle,1
txsched_compact_rev3,bench_hit_latency_cycles,10
txsched_compact_rev3,bench_single_qp_descriptors_per_cycle,0.861
txsched_compact_rev3,cell_area_um2,8338.51
txsched_compact_rev3,core_area_um2,17251.8
txsched_compact_rev3,die_area_um2,17251.8
txsched_compact_rev3,excepted_endpoints,298
txsched_compact_rev3,exceptions,17
txsched_compact_rev3,hold_slack_ns,0.00501
txsched_compact_rev3,max_delays_ns,1.2
txsched_compact_rev3,period_ns,1.2
txsched_compact_rev3,power_mw,62.6406
txsched_compact_rev3,setup_slack_ns,0.046955
txsched_compact_rev3,synth_cells,51118
txsched_compact_rev3,timed_endpoints,40861
txsched_compact_rev3,wire_length_um,389137
txsched_compact_rev4,bench_descriptors_per_cycle,1
txsched_compact_rev4,bench_hit_latency_cycles,10
txsched_compact_rev4,bench_single_qp_descriptors_per_cycle,0.861
txsched_compact_rev4,cell_area_um2,8338.51
txsched_compact_rev4,core_area_um2,17251.8
txsched_compact_rev4,die_area_um2,17251.8
txsched_compact_rev4,excepted_endpoints,298
txsched_compact_rev4,exceptions,17
txsched_compact_rev4,hold_slack_ns,0.004871
txsched_compact_rev4,max_delays_ns,1.2
txsched_compact_rev4,period_ns,1.2
txsched_compact_rev4,power_mw,62.6435
txsched_compact_rev4,setup_slack_ns,0.046214
txsched_compact_rev4,synth_cells,50581
txsched_compact_rev4,timed_endpoints,40865
txsched_compact_rev4,wire_length_um,390408
txsched_compact_rev5,bench_descriptors_per_cycle,1
txsched_compact_rev5,bench_hit_latency_cycles,10
txsched_compact_rev5,bench_single_qp_descriptors_per_cycle,0.852
txsched_compact_rev5,cell_area_um2,8437.48
txsched_compact_rev5,core_area_um2,17251.8
txsched_compact_rev5,die_area_um2,17251.8
txsched_compact_rev5,excepted_endpoints,292
txsched_compact_rev5,exceptions,17
txsched_compact_rev5,hold_slack_ns,0.008612
txsched_compact_rev5,max_delays_ns,1.2
txsched_compact_rev5,period_ns,1.2
txsched_compact_rev5,power_mw,62.5192
txsched_compact_rev5,setup_slack_ns,0.033112
txsched_compact_rev5,synth_cells,53196
txsched_compact_rev5,timed_endpoints,41000
txsched_compact_rev5,wire_length_um,386780
txsched_rev2,bench_descriptors_per_cycle,1
txsched_rev2,bench_hit_latency_cycles,10
txsched_rev2,bench_single_qp_descriptors_per_cycle,0.861
txsched_rev2,cell_area_um2,8498.39
txsched_rev2,core_area_um2,20299.5
txsched_rev2,die_area_um2,20299.5
txsched_rev2,excepted_endpoints,296
txsched_rev2,exceptions,17
txsched_rev2,hold_slack_ns,0.005541
txsched_rev2,max_delays_ns,1.2
txsched_rev2,period_ns,1.2
txsched_rev2,power_mw,63.1605
txsched_rev2,setup_slack_ns,0.040697
txsched_rev2,synth_cells,52291
txsched_rev2,timed_endpoints,40734
txsched_rev2,wire_length_um,463498
