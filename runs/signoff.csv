name,figure,value
vis_cluster,bench_cycles,742
vis_cluster,bench_ops_per_cycle,32
vis_cluster,bench_window_end_ns,529
vis_cluster,bench_window_start_ns,209
vis_cluster,cell_area_um2,5203.98
vis_cluster,core_area_um2,56794.3
vis_cluster,die_area_um2,56794.3
vis_cluster,excepted_endpoints,6
vis_cluster,exceptions,10
vis_cluster,hold_slack_ns,0.007418
vis_cluster,max_delays_ns,12.0034
vis_cluster,period_ns,1
vis_cluster,power_mw,31.6846
vis_cluster,setup_slack_ns,0.009349
vis_cluster,synth_cells,21620
vis_cluster,timed_endpoints,35707
vis_cluster,wire_length_um,349788
vis_cluster-column,bench_cycles,742
vis_cluster-column,bench_ops_per_cycle,32
vis_cluster-column,bench_window_end_ns,529
vis_cluster-column,bench_window_start_ns,209
vis_cluster-column,cell_area_um2,5213.52
vis_cluster-column,core_area_um2,57036
vis_cluster-column,die_area_um2,57036
vis_cluster-column,excepted_endpoints,6
vis_cluster-column,exceptions,10
vis_cluster-column,hold_slack_ns,0.006877
vis_cluster-column,max_delays_ns,11.9498
vis_cluster-column,period_ns,1
vis_cluster-column,power_mw,31.3772
vis_cluster-column,setup_slack_ns,0.014523
vis_cluster-column,synth_cells,21620
vis_cluster-column,timed_endpoints,35749
vis_cluster-column,wire_length_um,348889
vis_tile,bench_cycles,742
vis_tile,bench_ops_per_cycle,32
vis_tile,bench_window_end_ns,529
vis_tile,bench_window_start_ns,209
vis_tile,cell_area_um2,2934.04
vis_tile,core_area_um2,5150.36
vis_tile,die_area_um2,5150.36
vis_tile,excepted_endpoints,0
vis_tile,exceptions,2
vis_tile,hold_slack_ns,0.009304
vis_tile,period_ns,1
vis_tile,power_mw,2.65607
vis_tile,setup_slack_ns,0.099241
vis_tile,synth_cells,12235
vis_tile,timed_endpoints,20096
vis_tile,wire_length_um,118556
vis_tile-column,bench_cycles,742
vis_tile-column,bench_ops_per_cycle,32
vis_tile-column,bench_window_end_ns,529
vis_tile-column,bench_window_start_ns,209
vis_tile-column,cell_area_um2,2917.69
vis_tile-column,core_area_um2,5150.36
vis_tile-column,die_area_um2,5150.36
vis_tile-column,excepted_endpoints,0
vis_tile-column,exceptions,2
vis_tile-column,hold_slack_ns,0.008957
vis_tile-column,period_ns,1
vis_tile-column,power_mw,2.66372
vis_tile-column,setup_slack_ns,0.123273
vis_tile-column,synth_cells,12235
vis_tile-column,timed_endpoints,19996
vis_tile-column,wire_length_um,120549
