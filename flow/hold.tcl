# Hold repair in the shift mode

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/regions.tcl
read_settings route_settings

read_corners {SS FF}
read_checkpoint cts
set block [ord::get_db_block]

# Time the shift mode alone
# A session keeps the first mode's clocks when a second SDC is read, so the
# shift mode gets a session of its own after the functional repair.
read_constraints $::env(SHIFT_SDC_FILE)
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints_after_tree $::env(SHIFT_SDC_FILE) 0
if {[info exists shift_repair_false_from]} {
  set_false_path -from [get_ports $shift_repair_false_from]
  puts "hold: repair leaves the paths from $shift_repair_false_from alone"
}
report_corners shift_cts

# Repair hold alone, with the same margin and cells as the functional mode
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
puts "hold: [adopt_into_regions] new cells joined the region they stand in"
detailed_placement
check_macros_and_cells

estimate_parasitics -placement
report_corners shift_hold
write_checkpoint hold
