# vis_cluster flow settings

# Floorplan
# Tiles stand in two rows about a horizontal spine.
set tile_arrangement rows

# The chip's bump array is one 40 um grid, so a cluster takes a slot of whole
# pitches. The outline is the widest whole number of 0.432 um sites within
# eight pitches (320 um), and five pitches high: 56,794 um2.
set die_width 319.680
set die_height 177.660
set utilization 0.50
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set placement_grid_x 0.432
set placement_grid_y 0.54
# Four tiles of 71.712 um take 286.848 um of the width; the two columns and
# three channels share the other 32.832 um. Release 1.1's routed layout
# (region usage of the area-recovery record) had no cell in its 6.48 um
# channels, whose rows the tiles' halos cut below the 6 um minimum, and every
# tile pin faces the spine, so nothing but the spine crosses a channel: each
# is the two tiles' halos and no more.
set channel_width 2.160
# The west column held 689 um2 of cells there (port registers and buffers of
# the 521 link and control pins on its edge, the reset synchronizer, hold
# cells), 7.8 um wide at the 50% utilization and 5.6 um at 70%; the east
# column 141 um2 for the memory port's 283 pins, 1.6 um at 50%. The west
# column also takes the clock root at the southwest corner and the trunk
# north to the spine, and the link wires from its north half turn into the
# spine at its corner with tile 4, where a 15.12 um column left the global
# route a track over. It takes 18.144 um, the east column the other 8.208 um.
set west_width 18.144
set east_width 8.208
# Horizontal wires that the spine must carry. 839 nets crossed the busiest
# cut of a 20 um spine, whose global route then overflowed 11,568 times.
# Sized for 920, the spine is 34.02 um high and overflowed twice; it stays at
# that height, which with the two tile rows makes the 177.66 um outline.
set spine_height 34.020
set spine_wires 920
set spine_fill 0.6
set column_min 6.0
set tile_halo 1.08
set row_min_width 6.0
set wide_net 64
set west_units {^(hart_issue\[[0-9]+\]|u_config|u_arbiter|u_result|u_reset_sync|u_clock_mux)\.}
set spine_units {^u_spine\.}
set east_units {^(u_load|u_store)\.}
set edge_pin_layer M4
set tile_pin_layer M7
set pin_gap_tracks 2
set edge_pins_off_straps 0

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
set m9_first POWER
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

# Spare cells
# Groups over the spine, two rows of 18, and the columns beside the tile rows,
# 3 above and 3 below the spine in the west and 3 and 2 in the east: 47
# groups of 7 cells, 329 in all, about 1% of the top's cells. The columns
# keep theirs out of the spine's height, where the link and memory wires turn
# into the spine: a group there put the global route two tracks over at the
# west column's corner with the spine. Each group is a tie cell, the gates
# below and a free scan flop.
set spare_grid {spine {18 2} west_low {1 3} west_high {1 3} east_low {1 3} east_high {1 2}}
# A group at the spine's busiest cut (846 nets at x 215 um) put the global
# route one track over on M4 there; groups keep this far off that cut.
set spare_cut_clearance 8.0
set spare_gates {{nand2 NAND2x1_ASAP7_75t_R} {nor2 NOR2x1_ASAP7_75t_R} {inv INVx1_ASAP7_75t_R}
  {buf BUFx2_ASAP7_75t_R} {ao22 AO22x1_ASAP7_75t_R}}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R
set max_fanout 32
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
