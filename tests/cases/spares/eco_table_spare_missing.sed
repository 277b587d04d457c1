# Drop the used spare inverter of group 0 from the ECO's table
# The layout still uses it, so the list cannot give its function.
/^spare_g0_inv\t/d
