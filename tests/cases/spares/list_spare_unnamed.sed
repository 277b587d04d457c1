# Drop the function and nets of the used spare inverter of group 0
# The list then calls it tied off while the layout drives its input, so the
# check must name the net that took it.
s/^\(spare_g0_inv \([^ ]* \)\{4\}g0\) .*$/\1/
