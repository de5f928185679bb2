name,figure,value
mesh,bench_cycles,6968
mesh,bench_latency_data_per_xp,6
mesh,bench_latency_narrow_per_xp,2
mesh,bench_stream_rate_pct,100
mesh,bench_workload_beats_per_cycle,6.34
mesh,bench_workload_narrow_per_cycle,9.527
mesh,bench_workload_window_cycles,6000
mesh,cell_area_um2,5578.72
mesh,core_area_um2,244971
mesh,die_area_um2,245505
mesh,excepted_endpoints,608
mesh,exceptions,16
mesh,hold_slack_ns,0.001972
mesh,max_delays_ns,1.0667
mesh,period_ns,1.0667
mesh,power_mw,270.445
mesh,setup_slack_ns,0.09731
mesh,synth_cells,21809
mesh,timed_endpoints,82838
mesh,wire_length_um,326886
xp,bench_cycles,6968
xp,bench_latency_data_per_xp,6
xp,bench_latency_narrow_per_xp,2
xp,bench_stream_rate_pct,100
xp,bench_workload_beats_per_cycle,6.34
xp,bench_workload_narrow_per_cycle,9.527
xp,bench_workload_window_cycles,6000
xp,cell_area_um2,8237.35
xp,core_area_um2,25204.7
xp,die_area_um2,25895.2
xp,excepted_endpoints,0
xp,exceptions,3
xp,hold_slack_ns,0.003098
xp,period_ns,1.0667
xp,power_mw,32.1541
xp,setup_slack_ns,0.006978
xp,synth_cells,40070
xp,timed_endpoints,80382
xp,wire_length_um,619684
