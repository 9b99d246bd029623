name,figure,value
freight_lsq,bench_forward_latency_cycles,9
freight_lsq,bench_half_ops_per_100_cycles,145
freight_lsq,bench_ops_per_100_cycles,200
freight_lsq,bench_responses_per_100_cycles,200
freight_lsq,bench_squash_latency_cycles,7
freight_lsq,cell_area_um2,4926.93
freight_lsq,core_area_um2,86228.6
freight_lsq,die_area_um2,87573.1
freight_lsq,excepted_endpoints,2382
freight_lsq,exceptions,11
freight_lsq,hold_slack_ns,0.005939
freight_lsq,max_delays_ns,1.111
freight_lsq,period_ns,1.111
freight_lsq,power_mw,81.8754
freight_lsq,setup_slack_ns,0.001126
freight_lsq,synth_cells,28443
freight_lsq,timed_endpoints,39051
freight_lsq,wire_length_um,439112
lsq_bank,bench_forward_latency_cycles,9
lsq_bank,bench_half_ops_per_100_cycles,145
lsq_bank,bench_ops_per_100_cycles,200
lsq_bank,bench_responses_per_100_cycles,200
lsq_bank,bench_squash_latency_cycles,7
lsq_bank,cell_area_um2,6907.96
lsq_bank,core_area_um2,12060
lsq_bank,die_area_um2,12578.6
lsq_bank,excepted_endpoints,32
lsq_bank,exceptions,8
lsq_bank,hold_slack_ns,0.006134
lsq_bank,max_delays_ns,1.111
lsq_bank,period_ns,1.111
lsq_bank,power_mw,15.8426
lsq_bank,setup_slack_ns,0.003827
lsq_bank,synth_cells,41729
lsq_bank,timed_endpoints,28694
lsq_bank,wire_length_um,488176
