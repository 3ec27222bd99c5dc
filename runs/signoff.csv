name,figure,value
pfe_cluster-base,bench_marchers,4
pfe_cluster-base,bench_particle_cycles,1964
pfe_cluster-base,bench_workload_end_ns,73956
pfe_cluster-base,bench_workload_start_ns,33653
pfe_cluster-base,cell_area_um2,5013.95
pfe_cluster-base,core_area_um2,15090.4
pfe_cluster-base,die_area_um2,15630.3
pfe_cluster-base,excepted_endpoints,0
pfe_cluster-base,exceptions,4
pfe_cluster-base,hold_slack_ns,0.003664
pfe_cluster-base,period_ns,1.25
pfe_cluster-base,power_mw,42.4853
pfe_cluster-base,scoring_cycles_per_particle,1964
pfe_cluster-base,setup_slack_ns,0.114436
pfe_cluster-base,synth_cells,28552
pfe_cluster-base,timed_endpoints,25630
pfe_cluster-base,wire_length_um,214806
pfe_cluster-final,bench_marchers,4
pfe_cluster-final,bench_particle_cycles,1964
pfe_cluster-final,bench_workload_end_ns,77438
pfe_cluster-final,bench_workload_start_ns,37133
pfe_cluster-final,cell_area_um2,5322.84
pfe_cluster-final,core_area_um2,15090.4
pfe_cluster-final,die_area_um2,15630.3
pfe_cluster-final,excepted_endpoints,0
pfe_cluster-final,exceptions,4
pfe_cluster-final,hold_slack_ns,0.002968
pfe_cluster-final,period_ns,1.25
pfe_cluster-final,power_mw,42.9071
pfe_cluster-final,scoring_cycles_per_particle,1964
pfe_cluster-final,setup_slack_ns,0.079677
pfe_cluster-final,synth_cells,30353
pfe_cluster-final,timed_endpoints,27086
pfe_cluster-final,wire_length_um,228690
pfe_top-base,bench_marchers,4
pfe_top-base,bench_particle_cycles,1964
pfe_top-base,bench_workload_end_ns,73956
pfe_top-base,bench_workload_start_ns,33653
pfe_top-base,cell_area_um2,3935.43
pfe_top-base,core_area_um2,119992
pfe_top-base,die_area_um2,123396
pfe_top-base,excepted_endpoints,542
pfe_top-base,exceptions,12
pfe_top-base,hold_slack_ns,-0.029441
pfe_top-base,max_delays_ns,11.25
pfe_top-base,period_ns,1.25
pfe_top-base,power_mw,184.345
pfe_top-base,scoring_cycles_per_particle,1964
pfe_top-base,setup_slack_ns,0.007974
pfe_top-base,synth_cells,17892
pfe_top-base,timed_endpoints,17394
pfe_top-base,wire_length_um,434440
pfe_top-final,bench_marchers,4
pfe_top-final,bench_particle_cycles,1964
pfe_top-final,bench_workload_end_ns,77438
pfe_top-final,bench_workload_start_ns,37133
pfe_top-final,cell_area_um2,4342.23
pfe_top-final,core_area_um2,119992
pfe_top-final,die_area_um2,123396
pfe_top-final,excepted_endpoints,542
pfe_top-final,exceptions,12
pfe_top-final,hold_slack_ns,0.01015
pfe_top-final,max_delays_ns,11.25
pfe_top-final,period_ns,1.25
pfe_top-final,power_mw,186.769
pfe_top-final,scoring_cycles_per_particle,1964
pfe_top-final,setup_slack_ns,0.021806
pfe_top-final,synth_cells,20386
pfe_top-final,timed_endpoints,18752
pfe_top-final,wire_length_um,448082
