name,figure,value
csu_lane,bench_accept_permille,1000
csu_lane,bench_cycles,20037
csu_lane,bench_dispatch_permille,999
csu_lane,bench_workload_end_ns,6886
csu_lane,cell_area_um2,3611.31
csu_lane,core_area_um2,6228.52
csu_lane,die_area_um2,6400.15
csu_lane,excepted_endpoints,0
csu_lane,exceptions,6
csu_lane,hold_slack_ns,0.001829
csu_lane,period_ns,1.111
csu_lane,power_mw,3.96447
csu_lane,setup_slack_ns,0.013437
csu_lane,synth_cells,14822
csu_lane,timed_endpoints,34878
csu_lane,wire_length_um,142146
csu_top,bench_accept_permille,1000
csu_top,bench_bist_cycles,28776
csu_top,bench_credit_return_cycles,6
csu_top,bench_cycles,20037
csu_top,bench_dispatch_permille,999
csu_top,bench_idle_latency_cycles,14
csu_top,bench_one_arm_burst_cycles,19
csu_top,bench_one_arm_pair_cycles,15
csu_top,bench_stalled_network_cycles,14
csu_top,bench_starved_lane_cycles,211
csu_top,bench_workload_end_ns,6886
csu_top,cell_area_um2,5032.53
csu_top,core_area_um2,96443.6
csu_top,die_area_um2,99164.5
csu_top,excepted_endpoints,528
csu_top,exceptions,12
csu_top,hold_slack_ns,0.000322
csu_top,max_delays_ns,1.111
csu_top,period_ns,1.111
csu_top,power_mw,138.491
csu_top,setup_slack_ns,0.003938
csu_top,synth_cells,27050
csu_top,timed_endpoints,71964
csu_top,wire_length_um,744317
