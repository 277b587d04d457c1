# Swap the tile's first clock leaf buffers for the weakest buffer
# Leaves 1 and 10 to 19 then drive their registers late, which spreads every
# tile beyond its 80 ps of skew.
s/^ BUFx[0-9]*f*_ASAP7_75t_\([A-Z]*\) \(clkbuf_leaf_1[0-9]*_clk \)/ BUFx2_ASAP7_75t_\1 \2/
