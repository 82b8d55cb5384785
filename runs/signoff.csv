name,figure,value
prs_cluster,bench_cluster_mpps,1000
prs_cluster,bench_cycles,3891
prs_cluster,bench_port_mpps,200
prs_cluster,bench_workload_end_ns,3891.8
prs_cluster,bench_workload_start_ns,668.8
prs_cluster,cell_area_um2,9378.37
prs_cluster,core_area_um2,166087
prs_cluster,die_area_um2,166330
prs_cluster,excepted_endpoints,804
prs_cluster,exceptions,12
prs_cluster,hold_slack_ns,0.006713
prs_cluster,max_delays_ns,1.952
prs_cluster,period_ns,1
prs_cluster,power_mw,249.016
prs_cluster,setup_slack_ns,0.009184
prs_cluster,synth_cells,15455
prs_cluster,timed_endpoints,41775
prs_cluster,wire_length_um,1.88009e+06
prs_cluster-state_limit,bench_cluster_mpps,1000
prs_cluster-state_limit,bench_cycles,3891
prs_cluster-state_limit,bench_port_mpps,200
prs_cluster-state_limit,bench_workload_end_ns,3891.8
prs_cluster-state_limit,bench_workload_start_ns,668.8
prs_cluster-state_limit,cell_area_um2,9378.37
prs_cluster-state_limit,core_area_um2,166087
prs_cluster-state_limit,die_area_um2,166330
prs_cluster-state_limit,excepted_endpoints,804
prs_cluster-state_limit,exceptions,12
prs_cluster-state_limit,hold_slack_ns,0.006713
prs_cluster-state_limit,max_delays_ns,1.952
prs_cluster-state_limit,period_ns,1
prs_cluster-state_limit,power_mw,252.26
prs_cluster-state_limit,setup_slack_ns,0.009184
prs_cluster-state_limit,synth_cells,15455
prs_cluster-state_limit,timed_endpoints,41775
prs_cluster-state_limit,wire_length_um,1.88009e+06
prs_partition,bench_cluster_mpps,1000
prs_partition,bench_cycles,3891
prs_partition,bench_port_mpps,200
prs_partition,bench_workload_end_ns,3891.8
prs_partition,bench_workload_start_ns,668.8
prs_partition,cell_area_um2,5330.94
prs_partition,core_area_um2,20046.4
prs_partition,die_area_um2,20208.9
prs_partition,excepted_endpoints,96
prs_partition,exceptions,8
prs_partition,hold_slack_ns,0.009683
prs_partition,max_delays_ns,1
prs_partition,period_ns,1
prs_partition,power_mw,37.1302
prs_partition,setup_slack_ns,0.001893
prs_partition,synth_cells,24908
prs_partition,timed_endpoints,29234
prs_partition,wire_length_um,497188
prs_partition-state_limit,bench_cluster_mpps,1000
prs_partition-state_limit,bench_cycles,3891
prs_partition-state_limit,bench_port_mpps,200
prs_partition-state_limit,bench_workload_end_ns,3891.8
prs_partition-state_limit,bench_workload_start_ns,668.8
prs_partition-state_limit,cell_area_um2,5338.7
prs_partition-state_limit,core_area_um2,20046.4
prs_partition-state_limit,die_area_um2,20208.9
prs_partition-state_limit,excepted_endpoints,96
prs_partition-state_limit,exceptions,8
prs_partition-state_limit,hold_slack_ns,0.009684
prs_partition-state_limit,max_delays_ns,1
prs_partition-state_limit,period_ns,1
prs_partition-state_limit,power_mw,37.1453
prs_partition-state_limit,setup_slack_ns,0.002944
prs_partition-state_limit,synth_cells,24950
prs_partition-state_limit,timed_endpoints,29282
prs_partition-state_limit,wire_length_um,497699
