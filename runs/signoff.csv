name,figure,value
vis_tile,bench_cycles,742
vis_tile,bench_ops_per_cycle,32
vis_tile,bench_window_end_ns,622.104
vis_tile,bench_window_start_ns,245.784
vis_tile,cell_area_um2,3006.02
vis_tile,core_area_um2,5150.36
vis_tile,die_area_um2,5150.36
vis_tile,excepted_endpoints,0
vis_tile,exceptions,2
vis_tile,hold_slack_ns,0.001002
vis_tile,period_ns,1.176
vis_tile,power_mw,3.91017
vis_tile,setup_slack_ns,0.239345
vis_tile,synth_cells,12041
vis_tile,timed_endpoints,19672
vis_tile,wire_length_um,97729.2
