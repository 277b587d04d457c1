# Put a lock-up latch and an inverter ahead of the first scan flop of the tile
# The chain through that flop keeps its length, lists the latch and changes
# its polarity at scan_out.
0,/\.SI(\([^)]*\)));/s//.SI(lockup_test_q));\
 INVx1_ASAP7_75t_R lockup_test_invert (.A(\1),\
    .Y(lockup_test_d));\
 DLLx1_ASAP7_75t_R lockup_test (.CLK(clk),\
    .D(lockup_test_d),\
    .Q(lockup_test_q));/
