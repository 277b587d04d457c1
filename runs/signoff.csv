name,figure,value
vis_cluster,bench_cycles,742
vis_cluster,bench_ops_per_cycle,32
vis_cluster,bench_window_end_ns,622.104
vis_cluster,bench_window_start_ns,245.784
vis_cluster,cell_area_um2,5135.7
vis_cluster,core_area_um2,56794.3
vis_cluster,die_area_um2,56794.3
vis_cluster,excepted_endpoints,6
vis_cluster,exceptions,10
vis_cluster,hold_slack_ns,0.007457
vis_cluster,max_delays_ns,11.176
vis_cluster,period_ns,1.176
vis_cluster,power_mw,26.8092
vis_cluster,setup_slack_ns,0.104093
vis_cluster,synth_cells,21394
vis_cluster,timed_endpoints,35721
vis_cluster,wire_length_um,349520
vis_tile,bench_cycles,742
vis_tile,bench_ops_per_cycle,32
vis_tile,bench_window_end_ns,622.104
vis_tile,bench_window_start_ns,245.784
vis_tile,cell_area_um2,2919.62
vis_tile,core_area_um2,5150.36
vis_tile,die_area_um2,5150.36
vis_tile,excepted_endpoints,0
vis_tile,exceptions,2
vis_tile,hold_slack_ns,0.009169
vis_tile,period_ns,1.176
vis_tile,power_mw,2.27366
vis_tile,setup_slack_ns,0.103743
vis_tile,synth_cells,12382
vis_tile,timed_endpoints,20370
vis_tile,wire_length_um,120449
