name,figure,value
mesh,bench_cycles,6978
mesh,bench_latency_data_per_xp,6
mesh,bench_latency_narrow_per_xp,2
mesh,bench_stream_rate_pct,100
mesh,bench_stream_vc_rate_pct,100
mesh,bench_workload_beats_per_cycle,6.409
mesh,bench_workload_busiest_xp,6
mesh,bench_workload_end_ns,6716.87
mesh,bench_workload_narrow_per_cycle,9.54
mesh,bench_workload_start_ns,320.866
mesh,bench_workload_window_cycles,6000
mesh,bench_workload_xp0_beats,13240
mesh,bench_workload_xp0_narrow,20819
mesh,bench_workload_xp1_beats,14996
mesh,bench_workload_xp1_narrow,22072
mesh,bench_workload_xp2_beats,15184
mesh,bench_workload_xp2_narrow,22032
mesh,bench_workload_xp3_beats,13252
mesh,bench_workload_xp3_narrow,21127
mesh,bench_workload_xp4_beats,13548
mesh,bench_workload_xp4_narrow,20773
mesh,bench_workload_xp5_beats,15496
mesh,bench_workload_xp5_narrow,22111
mesh,bench_workload_xp6_beats,15504
mesh,bench_workload_xp6_narrow,22176
mesh,bench_workload_xp7_beats,13384
mesh,bench_workload_xp7_narrow,21135
mesh,cell_area_um2,5785.21
mesh,core_area_um2,244971
mesh,die_area_um2,245505
mesh,excepted_endpoints,994
mesh,exceptions,16
mesh,hold_slack_ns,0.003538
mesh,max_delays_ns,1.0667
mesh,period_ns,1.0667
mesh,power_mw,290.802
mesh,setup_slack_ns,-0.544563
mesh,synth_cells,21615
mesh,timed_endpoints,90305
mesh,wire_length_um,328871
xp,bench_cycles,6978
xp,bench_latency_data_per_xp,6
xp,bench_latency_narrow_per_xp,2
xp,bench_stream_rate_pct,100
xp,bench_stream_vc_rate_pct,100
xp,bench_workload_beats_per_cycle,6.409
xp,bench_workload_busiest_xp,6
xp,bench_workload_end_ns,6716.87
xp,bench_workload_narrow_per_cycle,9.54
xp,bench_workload_start_ns,320.866
xp,bench_workload_window_cycles,6000
xp,bench_workload_xp0_beats,13240
xp,bench_workload_xp0_narrow,20819
xp,bench_workload_xp1_beats,14996
xp,bench_workload_xp1_narrow,22072
xp,bench_workload_xp2_beats,15184
xp,bench_workload_xp2_narrow,22032
xp,bench_workload_xp3_beats,13252
xp,bench_workload_xp3_narrow,21127
xp,bench_workload_xp4_beats,13548
xp,bench_workload_xp4_narrow,20773
xp,bench_workload_xp5_beats,15496
xp,bench_workload_xp5_narrow,22111
xp,bench_workload_xp6_beats,15504
xp,bench_workload_xp6_narrow,22176
xp,bench_workload_xp7_beats,13384
xp,bench_workload_xp7_narrow,21135
xp,cell_area_um2,8490.02
xp,core_area_um2,25204.7
xp,die_area_um2,25895.2
xp,excepted_endpoints,0
xp,exceptions,3
xp,hold_slack_ns,0.002061
xp,period_ns,1.0667
xp,power_mw,34.571
xp,setup_slack_ns,0.004928
xp,synth_cells,42026
xp,timed_endpoints,93557
xp,wire_length_um,648097
