# vis_tile column variant settings

# Floorplan
# Every pin faces the vertical spine on the east edge, so the pins sit on a
# horizontal layer. M4 is the only one free of power: M2 carries the rails
# and M6 the straps and power pins. Its 1,496 tracks over the 71.82 um edge
# give the 247 pins about six tracks each, so they keep the row variant's gap
# of two tracks.
set pin_edge east
set pin_layer M4

# Each lane's pins follow the spine bank's order (its slot, lane select, load
# byte, returned byte and valid) beside the lane's stripe, from south to north
set pin_buses {slot_data lane_sel load_data out_data out_valid}

# The issue strip runs along the pin edge, and the lanes lie beside it as
# stripes running east to west, so that each lane meets the strip and its
# own pins over its whole height
set issue_side east
set lane_shape stripes

# Power grid
# The east column's tiles are mirrored (MY), so VDD and VSS straps alternate
# on M5 at half the pitch, symmetric about the tile's vertical centre line.
# Each rail still reaches a via stack of each net every 2.7 um.
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]
set m5_offset [expr {fmod($die_width, $m5_pitch) / 2}]

# Scan
# Each chain takes an east to west band of the tile and returns to its pins
set chain_edge east

# Spare cells
set spare_grid {lanes {4 4} strip {1 4}}
