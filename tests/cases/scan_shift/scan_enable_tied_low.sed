# Tie the scan enable of the first flop of the tile netlist low
# That flop takes its functional input while the chains shift, so the tile
# chain through it must fail in all eight tile copies.
0,/\.SE([^)]*)/s//.SE(1'b0)/
