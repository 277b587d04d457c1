# vis_tile flow settings

# Floorplan
set utilization 0.52
set outline_grid_x 0.432
set outline_grid_y 0.54
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_gap_tracks 2
set pin_band 0.5
set lane_pattern {^gen_lane\[([0-9]+)\]\.}
set issue_strip_min 5.4
set wide_net 64

# Power grid
# Over the read multiplexers each M5 strap pair at 5.4 um takes 8 of the 112
# M5 tracks in its pitch, and its M2 to M5 via stacks 8 of the 150 M3 tracks,
# where the multiplexer trees route. A 2.7 um pitch would double both losses.
# The placed tile at 5.4 um dropped 0.23% of 0.63 V (8 mW, 20% activity, no
# clock tree) against its 0.8% share, and global routing found no overflow,
# so the pitch is not tightened.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.5
set m6_width 0.288
set m6_pitch 5.4

# Scan
set chain_limit 350
set chain_balance 0.10
set chain_style strips
set chain_edge north
set sync_first_stage ""
set scan_buffer BUFx2_ASAP7_75t_R

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set max_fanout 32
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
