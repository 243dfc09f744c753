name,figure,value
pomelo_psa,bench_cycles,3588
pomelo_psa,bench_points_per_cycle,1
pomelo_psa,bench_workload_end_ns,2094.9
pomelo_psa,bench_workload_start_ns,502.7
pomelo_psa,cell_area_um2,16663
pomelo_psa,core_area_um2,44425.8
pomelo_psa,die_area_um2,46376.1
pomelo_psa,excepted_endpoints,552
pomelo_psa,exceptions,11
pomelo_psa,hold_slack_ns,0.008096
pomelo_psa,max_delays_ns,0.714
pomelo_psa,period_ns,0.714
pomelo_psa,power_mw,196.085
pomelo_psa,setup_slack_ns,0.028265
pomelo_psa,synth_cells,91309
pomelo_psa,timed_endpoints,91868
pomelo_psa,wire_length_um,897343
pomelo_psa_1500,bench_cycles,3607
pomelo_psa_1500,bench_points_per_cycle,1
pomelo_psa_1500,bench_workload_end_ns,1978.7
pomelo_psa_1500,bench_workload_start_ns,500.8
pomelo_psa_1500,cell_area_um2,16663
pomelo_psa_1500,core_area_um2,44425.8
pomelo_psa_1500,die_area_um2,46376.1
pomelo_psa_1500,excepted_endpoints,552
pomelo_psa_1500,exceptions,11
pomelo_psa_1500,hold_slack_ns,0.008096
pomelo_psa_1500,max_delays_ns,0.666
pomelo_psa_1500,period_ns,0.666
pomelo_psa_1500,power_mw,204.6
pomelo_psa_1500,setup_slack_ns,0.011265
pomelo_psa_1500,synth_cells,91309
pomelo_psa_1500,timed_endpoints,91868
pomelo_psa_1500,wire_length_um,897343
pomelo_psa_eco1,bench_cycles,3588
pomelo_psa_eco1,bench_points_per_cycle,1
pomelo_psa_eco1,bench_workload_end_ns,2094.9
pomelo_psa_eco1,bench_workload_start_ns,502.7
pomelo_psa_eco1,cell_area_um2,16322.3
pomelo_psa_eco1,core_area_um2,44425.8
pomelo_psa_eco1,die_area_um2,46376.1
pomelo_psa_eco1,excepted_endpoints,552
pomelo_psa_eco1,exceptions,11
pomelo_psa_eco1,hold_slack_ns,0.008123
pomelo_psa_eco1,max_delays_ns,0.714
pomelo_psa_eco1,period_ns,0.714
pomelo_psa_eco1,power_mw,196.138
pomelo_psa_eco1,setup_slack_ns,0.012772
pomelo_psa_eco1,synth_cells,88157
pomelo_psa_eco1,timed_endpoints,91592
pomelo_psa_eco1,wire_length_um,883701
pomelo_psa_eco2,bench_cycles,3588
pomelo_psa_eco2,bench_points_per_cycle,1
pomelo_psa_eco2,bench_workload_end_ns,2094.9
pomelo_psa_eco2,bench_workload_start_ns,502.7
pomelo_psa_eco2,cell_area_um2,16750.3
pomelo_psa_eco2,core_area_um2,44425.8
pomelo_psa_eco2,die_area_um2,46376.1
pomelo_psa_eco2,excepted_endpoints,552
pomelo_psa_eco2,exceptions,11
pomelo_psa_eco2,hold_slack_ns,0.007252
pomelo_psa_eco2,max_delays_ns,0.714
pomelo_psa_eco2,period_ns,0.714
pomelo_psa_eco2,power_mw,200.561
pomelo_psa_eco2,setup_slack_ns,0.020102
pomelo_psa_eco2,synth_cells,87963
pomelo_psa_eco2,timed_endpoints,91868
pomelo_psa_eco2,wire_length_um,989094
