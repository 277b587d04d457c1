name,figure,value
vis_cluster,bench_cycles,742
vis_cluster,bench_ops_per_cycle,32
vis_cluster,bench_window_end_ns,622.104
vis_cluster,bench_window_start_ns,245.784
vis_cluster,cell_area_um2,5113.99
vis_cluster,core_area_um2,61706.3
vis_cluster,die_area_um2,61706.3
vis_cluster,excepted_endpoints,6
vis_cluster,exceptions,10
vis_cluster,hold_slack_ns,0.007122
vis_cluster,max_delays_ns,11.176
vis_cluster,period_ns,1.176
vis_cluster,power_mw,40.0095
vis_cluster,setup_slack_ns,0.083678
vis_cluster,synth_cells,21397
vis_cluster,timed_endpoints,35697
vis_cluster,wire_length_um,363396
vis_cluster-saturate,bench_cycles,742
vis_cluster-saturate,bench_ops_per_cycle,32
vis_cluster-saturate,bench_window_end_ns,622.104
vis_cluster-saturate,bench_window_start_ns,245.784
vis_cluster-saturate,cell_area_um2,5133.71
vis_cluster-saturate,core_area_um2,61706.3
vis_cluster-saturate,die_area_um2,61706.3
vis_cluster-saturate,excepted_endpoints,6
vis_cluster-saturate,exceptions,10
vis_cluster-saturate,hold_slack_ns,0.007133
vis_cluster-saturate,max_delays_ns,11.176
vis_cluster-saturate,period_ns,1.176
vis_cluster-saturate,power_mw,41.706
vis_cluster-saturate,setup_slack_ns,0.083718
vis_cluster-saturate,synth_cells,21410
vis_cluster-saturate,timed_endpoints,35697
vis_cluster-saturate,wire_length_um,367093
vis_tile,bench_cycles,742
vis_tile,bench_ops_per_cycle,32
vis_tile,bench_window_end_ns,622.104
vis_tile,bench_window_start_ns,245.784
vis_tile,cell_area_um2,2933.44
vis_tile,core_area_um2,5150.36
vis_tile,die_area_um2,5150.36
vis_tile,excepted_endpoints,0
vis_tile,exceptions,2
vis_tile,hold_slack_ns,0.009732
vis_tile,period_ns,1.176
vis_tile,power_mw,3.94335
vis_tile,setup_slack_ns,0.113117
vis_tile,synth_cells,12041
vis_tile,timed_endpoints,21146
vis_tile,wire_length_um,110019
vis_tile-saturate,bench_cycles,742
vis_tile-saturate,bench_ops_per_cycle,32
vis_tile-saturate,bench_window_end_ns,622.104
vis_tile-saturate,bench_window_start_ns,245.784
vis_tile-saturate,cell_area_um2,2987.38
vis_tile-saturate,core_area_um2,5150.36
vis_tile-saturate,die_area_um2,5150.36
vis_tile-saturate,excepted_endpoints,0
vis_tile-saturate,exceptions,2
vis_tile-saturate,hold_slack_ns,0.009703
vis_tile-saturate,period_ns,1.176
vis_tile-saturate,power_mw,4.15468
vis_tile-saturate,setup_slack_ns,0.10284
vis_tile-saturate,synth_cells,12171
vis_tile-saturate,timed_endpoints,21146
vis_tile-saturate,wire_length_um,121717
