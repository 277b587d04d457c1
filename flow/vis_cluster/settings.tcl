# vis_cluster flow settings

# Floorplan
set utilization 0.50
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set placement_grid_x 0.432
set placement_grid_y 0.54
set channel_width 6.48
set spine_min 19.98
set spine_fill 0.6
# Horizontal wires that the spine must carry. 839 nets crossed the busiest
# cut of a 20 um spine, whose global route then overflowed 11,568 times.
# Sized for 920, the spine is 34 um high and overflowed twice.
set spine_wires 920
set column_min 10.8
set tile_halo 1.08
set row_min_width 6.0
set wide_net 64
set west_units {^(hart_issue\[[0-9]+\]|u_config|u_arbiter|u_result|u_reset_sync|u_clock_mux)\.}
set spine_units {^u_spine\.}
set east_units {^(u_load|u_store)\.}
set edge_pin_layer M4
set tile_pin_layer M7
set pin_gap_tracks 2

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.5
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.0
set m8_width 1.6
set m9_width 1.6
set upper_pitch 8.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set chain_limit 350
set chain_balance 0.10
set chain_style anchored
set snake_strip 5.4
set sync_first_stage {^u_reset_sync\.first_stage}
set scan_buffer BUFx2_ASAP7_75t_R

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R
set max_fanout 32
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
