name,figure,value
efa_part,bench_cycles,20068
efa_part,bench_pairs_per_cycle,8
efa_part,bench_workload_end_ns,49146
efa_part,bench_workload_start_ns,30306
efa_part,cell_area_um2,6702.21
efa_part,core_area_um2,23573.7
efa_part,die_area_um2,24259.9
efa_part,excepted_endpoints,0
efa_part,exceptions,4
efa_part,hold_slack_ns,0.010177
efa_part,period_ns,0.941
efa_part,power_mw,58.8283
efa_part,setup_slack_ns,0.023519
efa_part,synth_cells,41671
efa_part,timed_endpoints,40554
efa_part,wire_length_um,244990
efa_top,bench_cycles,20068
efa_top,bench_pairs_per_cycle,8
efa_top,bench_workload_end_ns,49146
efa_top,bench_workload_start_ns,30306
efa_top,cell_area_um2,3659.93
efa_top,core_area_um2,128478
efa_top,die_area_um2,232240
efa_top,excepted_endpoints,120
efa_top,exceptions,10
efa_top,gpairs_per_s,8.50159
efa_top,hold_slack_ns,0.004238
efa_top,max_delays_ns,0.941
efa_top,period_ns,0.941
efa_top,power_mw,477.455
efa_top,setup_slack_ns,0.02584
efa_top,synth_cells,12808
efa_top,timed_endpoints,41343
efa_top,wire_length_um,416488
efa_top_eco,bench_cycles,20068
efa_top_eco,bench_pairs_per_cycle,8
efa_top_eco,bench_workload_end_ns,49146
efa_top_eco,bench_workload_start_ns,30306
efa_top_eco,cell_area_um2,3627.34
efa_top_eco,core_area_um2,128478
efa_top_eco,die_area_um2,232240
efa_top_eco,excepted_endpoints,114
efa_top_eco,exceptions,10
efa_top_eco,gpairs_per_s,8.50159
efa_top_eco,hold_slack_ns,0.003725
efa_top_eco,max_delays_ns,0.941
efa_top_eco,period_ns,0.941
efa_top_eco,power_mw,477.455
efa_top_eco,setup_slack_ns,0.039372
efa_top_eco,synth_cells,13006
efa_top_eco,timed_endpoints,41307
efa_top_eco,wire_length_um,418405
