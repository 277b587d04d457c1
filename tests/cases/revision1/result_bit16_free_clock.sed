# Clock each hart's response bit 16 register from the ungated leaf of its rsp_valid register
# The register then takes the head entry's bit 10 at every edge, as a spare
# flop on a free clock would, so bit 16 changes while a response is held.
/\\u_result\.hart_buffer\[0\]\.link_data\[16\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(clknet_leaf_7_clock_tap_west7889)/
/\\u_result\.hart_buffer\[1\]\.link_data\[16\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(clknet_leaf_2_clock_tap_west7889)/
/\\u_result\.hart_buffer\[2\]\.link_data\[16\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(clknet_leaf_5_clock_tap_west7889)/
/\\u_result\.hart_buffer\[3\]\.link_data\[16\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(clknet_leaf_5_clock_tap_west7889)/
