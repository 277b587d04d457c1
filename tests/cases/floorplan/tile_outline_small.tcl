# A tile outline a tenth narrower than the fixed one
# The cells with scan flops then need over 56% of it, and the floorplan stage
# must stop and say what it would need.
set die_width 64.8
