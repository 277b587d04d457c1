# vis_tile view settings

# Abstract
# Every layer that the tile routes on is blocked, so that the top routes over
# the tile on M7 alone, and the pin layer is opened over the pin band.
set abstract_layers {M1 M2 M3 M4 M5 M6}
set abstract_pin_band $pin_band
