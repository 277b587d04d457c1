# Tie the scan input of the first scan flop of the tile low
# The chain through that flop is cut there, so the trace must fail.
0,/\.SI([^)]*)/s//.SI(1'b0)/
