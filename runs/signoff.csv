name,figure,value
octans,bench_candidates_per_cycle,1
octans,bench_cycles,2000
octans,bench_idle_end_ns,455003
octans,bench_idle_start_ns,415008
octans,bench_run_end_ns,80553.3
octans,bench_run_start_ns,63158.3
octans,cell_area_um2,758231
octans,core_area_um2,3.8505e+06
octans,die_area_um2,7.1824e+06
octans,die_aspect,1
octans,excepted_endpoints,980
octans,exceptions,29
octans,hold_slack_ns,0.099406
octans,max_delays_ns,8.695
octans,period_ns,8.695
octans,power_mw,134.324
octans,setup_slack_ns,0.51516
octans,synth_cells,31606
octans,timed_endpoints,73712
octans,wire_length_um,3.44395e+06
octans_eco1,bench_candidates_per_cycle,1
octans_eco1,bench_cycles,2000
octans_eco1,bench_idle_end_ns,455003
octans_eco1,bench_idle_start_ns,415008
octans_eco1,bench_run_end_ns,80553.3
octans_eco1,bench_run_start_ns,63158.3
octans_eco1,cell_area_um2,762741
octans_eco1,core_area_um2,3.8505e+06
octans_eco1,die_area_um2,7.1824e+06
octans_eco1,die_aspect,1
octans_eco1,excepted_endpoints,968
octans_eco1,exceptions,29
octans_eco1,hold_slack_ns,0.104815
octans_eco1,max_delays_ns,8.695
octans_eco1,period_ns,8.695
octans_eco1,power_mw,133.297
octans_eco1,setup_slack_ns,0.226493
octans_eco1,synth_cells,31549
octans_eco1,timed_endpoints,73637
octans_eco1,wire_length_um,3.41302e+06
