# vis_cluster view settings

# Abstract
# The cluster routes signals on M1 to M7 and carries power on M8 and M9, so
# every layer is blocked and nothing of the chip routes over it.
set abstract_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Timing views
# Margin in ps on each setup, hold, recovery and removal arc. The sign-off
# timer and the flat timing give each pin the worst slew of every arc into
# it. The router's view reads a port's paths as if only that port's own edges
# set those slews, so where a slower edge of another input sets a pin's slew,
# as at a full adder's carry output behind the slow carry of the adder before
# it, the view reads less than flat timing: up to 2.3 ps on the setup of
# cmd2_valid at SS on release 6.0's row layout, against the view check's
# 1 ps on that side (see the view accuracy record).
set view_arc_margin 3
