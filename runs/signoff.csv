name,figure,value
octans,bench_candidates_per_cycle,1
octans,bench_cycles,2000
octans,bench_idle_end_ns,455003
octans,bench_idle_start_ns,415008
octans,bench_run_end_ns,80553.3
octans,bench_run_start_ns,63158.3
octans,cell_area_um2,746800
octans,core_area_um2,3.69597e+06
octans,die_area_um2,6.9696e+06
octans,excepted_endpoints,964
octans,exceptions,23
octans,hold_slack_ns,-2.83293
octans,max_delays_ns,8.695
octans,period_ns,8.695
octans,power_mw,134.367
octans,setup_slack_ns,0.060657
octans,synth_cells,31412
octans,timed_endpoints,59058
octans,wire_length_um,3.298e+06
