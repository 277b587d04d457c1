# Global route, antenna repair and detailed route

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/regions.tcl
read_settings route_settings

read_corners {SS FF}
read_checkpoint hold
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Route globally, stopping on any overflow
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_after_tree $::env(SDC_FILE)
report_corners global_route

# Repair on the global routes, then legalize and mend the moved nets
global_route -start_incremental
if {$route_repair_design} {
  set_repair_slew_limit
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
puts "route: [buffer_bare_inputs] inputs that the repair left bare buffered again"
puts "route: [adopt_into_regions] new cells joined the region they stand in"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners global_route_repaired

# Repair antennas, which the kit's rules may leave with nothing to do
set antennas [check_antennas -report_file $build_dir/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas
  set antennas [check_antennas -report_file $build_dir/antenna_global.rpt]
}
puts "route: $antennas antenna violations on the global routes"

# Route in detail, on the level's own layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Time the extracted routes and repair what they miss, then route the repair
# Extraction reads hold a few ps apart from the global routes' estimates, and
# sign-off extracts too, so hold is held to its margin here as well.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_constraints_after_tree $::env(SDC_FILE)
report_corners detailed_route
set hold_floor [expr {$hold_margin / 1000.0}]
set slew_pins [held_slew_violators]
if {[llength $slew_pins] > 0 || [corner_slack max SS] < 0 || [corner_slack min SS] < $hold_floor
    || [corner_slack min FF] < $hold_floor} {
  global_route -start_incremental
  if {[llength $slew_pins] > 0} {
    puts "route: [size_slew_drivers $slew_pins $slew_driver_cell] buffers sized up for [llength $slew_pins] pins over their slew limit"
  }
  repair_timing -setup -setup_margin 0
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
  puts "route: [buffer_bare_inputs] inputs that the repair left bare buffered again"
  puts "route: [adopt_into_regions] new cells joined the region they stand in"
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/congestion_routed.rpt
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/route.spef
  read_spef $build_dir/route.spef
  report_corners detailed_route_repaired
}
set antennas [check_antennas -report_file $build_dir/antenna.rpt]
if {![file exists $build_dir/route_drc.rpt]} {
  fail "the router wrote no report of violations"
}
set report [open $build_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers router violations, $antennas antenna violations"
if {$markers > 0} {
  fail "the router left $markers violations"
}

write_checkpoint route
