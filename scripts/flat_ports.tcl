# Port arcs of the flat cluster

set check_name view_timing
source [file join [file dirname [info script]] flat_session.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

# Write every port's arcs at this corner
set table $report_dir/flat_ports_$corner.txt
puts "$check_name: writing the flat cluster's port arcs at $corner"
write_port_timing $table [get_property [get_clocks core_clk] period]
puts "$check_name: wrote $table"
