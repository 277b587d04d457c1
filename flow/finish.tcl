# Fill, final checks and hand-off database

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/corners.tcl
read_settings route_settings

read_corners {SS FF}
read_checkpoint route
set block [ord::get_db_block]

# Fill every gap in the rows and tie the fill to the supplies
filler_placement $filler_cells
global_connect
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
puts "finish: $fillers fill cells placed"

# Check placement, supplies, antennas and the router's rules
check_macros_and_cells
check_supply_pins
set antennas [check_antennas -report_file $build_dir/final_antenna.rpt]
if {$antennas > 0} {
  fail "$antennas antenna violations"
}
drt::check_drc -output_file $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$markers > 0} {
  fail "$markers rule violations in the final layout"
}
puts "finish: no rule or antenna violation"

# Count the cells that the layout holds, fill and taps aside
# Utilization is taken over the core outside the hardened tiles.
set cells 0
set area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $cell_area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set area [expr {$area + $cell_area}]
  }
}
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $block_area}]
puts [format "finish: %d cells, %.1f um2, %.1f%% of the core%s" $cells $area [expr {100.0 * $area / $free_area}] \
  [expr {$block_area > 0 ? " outside the tiles" : ""}]]

# Write the database before extraction, which drops the router's patches
write_checkpoint final
write_verilog $build_dir/final.v

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints_after_tree $::env(SDC_FILE) 0
check_timing_after_tree
report_corners final
report_clock_latency -corner SS > $build_dir/final_latency_SS.rpt
report_clock_latency -corner FF > $build_dir/final_latency_FF.rpt
report_clock_skew -corner SS > $build_dir/final_skew_SS.rpt
report_clock_skew -corner FF > $build_dir/final_skew_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
