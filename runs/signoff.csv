name,figure,value
vis_cluster,bench_cycles,742
vis_cluster,bench_ops_per_cycle,32
vis_cluster,bench_window_end_ns,622.104
vis_cluster,bench_window_start_ns,245.784
vis_cluster,cell_area_um2,5138.37
vis_cluster,core_area_um2,56794.3
vis_cluster,die_area_um2,56794.3
vis_cluster,excepted_endpoints,6
vis_cluster,exceptions,10
vis_cluster,hold_slack_ns,0.005965
vis_cluster,max_delays_ns,11.176
vis_cluster,period_ns,1.176
vis_cluster,power_mw,40.6348
vis_cluster,setup_slack_ns,0.107192
vis_cluster,synth_cells,21410
vis_cluster,timed_endpoints,35733
vis_cluster,wire_length_um,353639
vis_cluster-revision1,bench_cycles,742
vis_cluster-revision1,bench_ops_per_cycle,32
vis_cluster-revision1,bench_window_end_ns,622.104
vis_cluster-revision1,bench_window_start_ns,245.784
vis_cluster-revision1,cell_area_um2,5138.37
vis_cluster-revision1,core_area_um2,56794.3
vis_cluster-revision1,die_area_um2,56794.3
vis_cluster-revision1,excepted_endpoints,6
vis_cluster-revision1,exceptions,10
vis_cluster-revision1,hold_slack_ns,0.005965
vis_cluster-revision1,max_delays_ns,11.176
vis_cluster-revision1,period_ns,1.176
vis_cluster-revision1,power_mw,40.6391
vis_cluster-revision1,setup_slack_ns,0.106242
vis_cluster-revision1,synth_cells,21394
vis_cluster-revision1,timed_endpoints,35733
vis_cluster-revision1,wire_length_um,354050
vis_tile,bench_cycles,742
vis_tile,bench_ops_per_cycle,32
vis_tile,bench_window_end_ns,622.104
vis_tile,bench_window_start_ns,245.784
vis_tile,cell_area_um2,2961.78
vis_tile,core_area_um2,5150.36
vis_tile,die_area_um2,5150.36
vis_tile,excepted_endpoints,0
vis_tile,exceptions,2
vis_tile,hold_slack_ns,0.00975
vis_tile,period_ns,1.176
vis_tile,power_mw,3.99325
vis_tile,setup_slack_ns,0.166426
vis_tile,synth_cells,12171
vis_tile,timed_endpoints,21184
vis_tile,wire_length_um,108907
