# vis_cluster column variant settings

# Floorplan
# The second die gives each cluster a slot of five by eight bump pitches
# (200 x 320 um), links on the south edge and memory on the north. Tiles
# 0 to 3 stand in the west column from south to north, tiles 4 to 7 mirrored
# in the east column, and the spine runs north between them.
set tile_arrangement columns
set die_height 319.680

# A channel of 2.292 um puts the tiles 74.112 um apart, a whole number of
# M4 and M6 pitches, so that the tiles' east-edge pins stay on the top's
# horizontal tracks. The south row is 90 such steps high and is also a
# whole number of cell rows; the north row takes what is left.
set channel_width 2.292
set south_height 17.280
set north_height 8.244

# The spine's buses run on M3, M5 and M7, where the M5 and M7 straps run
# beside them and take their tracks. Each entry is a layer, its pitch, the
# share of its tracks left by the spine's own cell wiring, and the width and
# pitch of its strap pairs. The width is derived in the specification.
set spine_width 34.992
set die_width 178.416
set spine_layers [list {M3 0.036 0.5 0 0} [list M5 0.048 1.0 $m5_width $m5_pitch] [list M7 0.064 1.0 $m7_width $m7_pitch]]
set south_units $west_units
set north_units $east_units

# Links and memory pins stand on the south and north edges, whose vertical
# M3 tracks carry no straps. They keep off the M5 straps, because a pin on
# M3 under one took the place of the via stack to the edge row's VSS rail,
# and the south row's bottom rail then saw 20.5 mV of drop (3.26%). Tile
# chain ends stand over their own tile next to the spine, from this far in
# and this far apart.
set edge_pin_layer M3
set edge_pins_off_straps 1
set chain_pin_offset 0.6
set chain_pin_step 0.15

# Power grid
# The first bump column stands 9.208 um from the west edge, so the west M9
# strap of its VSS pads lies at 3.208 um, ahead of the first VDD strap.
set m9_first GROUND

# Placement
# Every tile's scan_en pin gets a buffer beside it. Tile 7's pin shared a
# BUFx2 leaf with 19 scan flops, and sign-off read 314.8 ps of slew there
# against the tile view's 309.3 ps.
set tile_pin_buffers {scan_en}
set tile_pin_buffer_cell BUFx4_ASAP7_75t_R

# The test inputs reach the north row 300 um from their pins, and case
# analysis hides their slew from the repair. One layout left the memory
# port's input clock gate at 376 ps of slew on its SE pin (limit 320 ps).
set repair_held_inputs {scan_en test_mode}

# The estimates before routing still kept that pin under the limit, where
# the extracted net read 347 ps. The route stage finds such pins on the
# extracted nets and sizes up the buffers that drive them.
set slew_driver_cell BUFx12f_ASAP7_75t_R

# Clock tree
# Each clock gate with a tree of its own moves to the middle of its registers
# before the tree is built. The placer left such gates beside the logic of
# their enables, the store port's input gate 97 um and the load port's 175 um
# from their registers, and the trees behind them took up to four levels. The
# trunk's taps and gates are then balanced on wire estimates that follow the
# extraction rules, with the trunk's own nets counted as clock nets, by the
# latest register of each, a tile's registers counted as flat timing sees
# them, and the four tile lines' taps take the same number of delay buffers.
# Balanced on the kit's wire values by the mean, tile line 2 took a third
# delay buffer where the others took two, its tiles' clk pins stood 26.6 ps
# after the rest, and the insertion delay was 593.6 ps.
set place_tree_gates_among_registers 1
set balance_on_extraction_rules 1
set balance_trunk_as_clock 1
set balance_registers latest
set tile_latency_as_flat 1
set tile_taps_together 1

# Spare cells
# Two columns of 18 groups along the spine, six in the south row and five in
# the north: 47 groups, as in the row variant.
set spare_grid {spine {2 18} south {6 1} north {5 1}}
