# Swap every cell of the tile netlist for its SLVT twin
# The tiles hold most of the cluster's cells, so the share must exceed 25%.
s/^\( [A-Za-z0-9]*_ASAP7_75t_\)[LR] /\1SL /
