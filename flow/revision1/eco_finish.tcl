# Metal revision 1: checks, hand-off database and timing of the ECO layout

source [file join [file dirname [file dirname [info script]]] common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/$level/route_settings.tcl
set eco_dir $::env(ECO_DIR)

read_corners {SS FF}
read_def $eco_dir/eco.def
set block [ord::get_db_block]

# Give the layers the resistance that release 2.0's database carries, which a
# database read from DEF lacks: the kit's wire values and M8 and M9 from the
# extraction rules
read_wire_values
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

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

# Paths through the change
set report [open $build_dir/eco_setup.rpt w]
close $report
foreach pin {rebuffer1934/A rebuffer1936/A} {
  report_checks -path_delay max -corner SS -through [get_pins $pin] -format full_clock_expanded >> $build_dir/eco_setup.rpt
}
