name,figure,value
pfe_cluster-base,bench_marchers,4
pfe_cluster-base,bench_particle_cycles,1964
pfe_cluster-base,bench_workload_end_ns,73956
pfe_cluster-base,bench_workload_start_ns,33653
pfe_cluster-base,cell_area_um2,5067.5
pfe_cluster-base,core_area_um2,15090.4
pfe_cluster-base,die_area_um2,15630.3
pfe_cluster-base,excepted_endpoints,0
pfe_cluster-base,exceptions,4
pfe_cluster-base,hold_slack_ns,0.000899
pfe_cluster-base,period_ns,1.25
pfe_cluster-base,power_mw,42.5539
pfe_cluster-base,scoring_cycles_per_particle,1964
pfe_cluster-base,setup_slack_ns,0.101765
pfe_cluster-base,synth_cells,28552
pfe_cluster-base,timed_endpoints,25630
pfe_cluster-base,wire_length_um,216942
pfe_cluster-final,bench_marchers,4
pfe_cluster-final,bench_particle_cycles,1964
pfe_cluster-final,bench_workload_end_ns,74016
pfe_cluster-final,bench_workload_start_ns,33713
pfe_cluster-final,cell_area_um2,5387.78
pfe_cluster-final,core_area_um2,15090.4
pfe_cluster-final,die_area_um2,15630.3
pfe_cluster-final,excepted_endpoints,0
pfe_cluster-final,exceptions,4
pfe_cluster-final,hold_slack_ns,0.003188
pfe_cluster-final,period_ns,1.25
pfe_cluster-final,power_mw,42.824
pfe_cluster-final,scoring_cycles_per_particle,1964
pfe_cluster-final,setup_slack_ns,0.076316
pfe_cluster-final,synth_cells,30353
pfe_cluster-final,timed_endpoints,27086
pfe_cluster-final,wire_length_um,231083
pfe_top-base,bench_marchers,4
pfe_top-base,bench_particle_cycles,1964
pfe_top-base,bench_workload_end_ns,73956
pfe_top-base,bench_workload_start_ns,33653
pfe_top-base,cell_area_um2,3855.8
pfe_top-base,core_area_um2,119992
pfe_top-base,die_area_um2,123396
pfe_top-base,excepted_endpoints,542
pfe_top-base,exceptions,12
pfe_top-base,hold_slack_ns,0.008706
pfe_top-base,max_delays_ns,11.25
pfe_top-base,period_ns,1.25
pfe_top-base,power_mw,184.545
pfe_top-base,scoring_cycles_per_particle,1964
pfe_top-base,setup_slack_ns,0.009932
pfe_top-base,synth_cells,17892
pfe_top-base,timed_endpoints,17394
pfe_top-base,wire_length_um,428693
