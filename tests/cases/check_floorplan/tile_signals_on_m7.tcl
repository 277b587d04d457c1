# Tile settings that route signals on M7

# The cluster owns M7 over the tiles, so the floorplan check must refuse this.
set signal_layers M2-M7
