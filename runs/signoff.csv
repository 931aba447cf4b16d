name,figure,value
pcl_part,bench_bist_cycles,5132
pcl_part,bench_idle_end_ns,94208.5
pcl_part,bench_idle_start_ns,90444.5
pcl_part,bench_latency_cycles,14
pcl_part,bench_sustained_windows_per_cycle,6.615
pcl_part,bench_workload_end_ns,159627
pcl_part,bench_workload_start_ns,151617
pcl_part,cell_area_um2,7148.05
pcl_part,core_area_um2,23837.3
pcl_part,die_area_um2,24400.1
pcl_part,excepted_endpoints,0
pcl_part,exceptions,6
pcl_part,hold_slack_ns,0.006231
pcl_part,period_ns,0.941
pcl_part,power_mw,8.03387
pcl_part,setup_slack_ns,0.005457
pcl_part,synth_cells,46826
pcl_part,timed_endpoints,61358
pcl_part,wire_length_um,362911
pcl_top,bench_bist_cycles,5153
pcl_top,bench_idle_end_ns,94208.5
pcl_top,bench_idle_start_ns,90444.5
pcl_top,bench_latency_cycles,14
pcl_top,bench_sustained_windows_per_cycle,6.615
pcl_top,bench_workload_end_ns,159627
pcl_top,bench_workload_start_ns,151617
pcl_top,cell_area_um2,4720.35
pcl_top,core_area_um2,118948
pcl_top,die_area_um2,119705
pcl_top,excepted_endpoints,2449
pcl_top,exceptions,34
pcl_top,hold_slack_ns,0.010661
pcl_top,max_delays_ns,14.4897
pcl_top,period_ns,0.941
pcl_top,power_mw,46.7289
pcl_top,setup_slack_ns,0.002394
pcl_top,synth_cells,27672
pcl_top,timed_endpoints,40815
pcl_top,wire_length_um,505096
