# vis_tile flow settings

# Floorplan
# The outline was fixed at RTL freeze, from the synthesized cell area with
# scan flops at 52% utilization, and the cluster and its locked die area goal
# stand on it. The floorplan stage stops, rather than growing it, when the
# cells need more than the ceiling below.
set die_width 71.712
set die_height 71.820
set utilization 0.52
set utilization_max 0.56
set outline_grid_x 0.432
set outline_grid_y 0.54
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_edge north
set pin_layer M5
set pin_gap_tracks 2
set pin_band 0.5
# An empty bus order spreads each bus over the lanes on its own
set pin_buses {}
set issue_side north
set lane_shape columns
set lane_pattern {^gen_lane\[([0-9]+)\]\.}
set issue_strip_min 5.4
set wide_net 64

# Power grid
# The tile's first whole sign-off dropped 0.86% of 0.63 V on VDD at the
# workload's power against its 0.8% share, almost all of it on the rail rows
# of the issue strip along the north edge, whose input registers and clock
# buffers switch every cycle. Elsewhere the rails dropped under 0.16%. Halving
# the M5 pitch to 2.7 um halves each rail's run to a via stack. Over the read
# multiplexers each M5 strap pair then takes 16 of the 112 M5 tracks in 5.4 um,
# and its via stacks 16 of the 150 M3 tracks.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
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

# The register file's entry flops are RVT. An LVT entry flop leaks about 27 nW
# at SS, an RVT one about 3 nW, and the read path has over 100 ps of slack.
set register_flavors {gen_lane*.regfile.gen_group*.gen_entry*.stored* R}

# Spare cells
# Groups on a 4 x 4 grid over the lanes, one over each lane's column in each
# row, and a row of 4 in the issue strip. Each group is a tie cell, the gates
# below and a free scan flop: 7 cells, 140 in all, about 1% of the tile's
# cells.
set spare_grid {lanes {4 4} strip {4 1}}
set spare_gates {{nand2 NAND2x1_ASAP7_75t_R} {nor2 NOR2x1_ASAP7_75t_R} {inv INVx1_ASAP7_75t_R}
  {buf BUFx2_ASAP7_75t_R} {ao22 AO22x1_ASAP7_75t_R}}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set max_fanout 32
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
