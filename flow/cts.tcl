# Timing repair after the clock tree

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/regions.tcl
source $flow_dir/common/scan.tcl
read_settings route_settings

read_corners {SS FF}
read_checkpoint chains
set block [ord::get_db_block]

read_constraints $::env(SDC_FILE)
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints_after_tree $::env(SDC_FILE)
report_corners cts_chains

# Repair slew and load, then setup at SS and hold at both corners
# The kit's hold cells are freed for hold repair alone. Hold repair pads only
# the ends that miss the margin. Otherwise it also pads every end that meets
# it narrowly, which put 4,000 buffers into the cluster after extraction.
# The chains stage leaves its lock-up latches movable among the lanes' cells.
# The repair's legalization then moved them, their scan hops lost more than
# the step gained, and every step was taken back (release 1.0 changed no
# cell). They stay where the chains stage put them until the repair is done.
set latches [lmap inst [$block getInsts] {expr {[is_lockup $inst] && [$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
foreach inst $latches {
  $inst setPlacementStatus FIRM
}
puts "cts: [llength $latches] lock-up latches held in place through the repair"
set_repair_slew_limit
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_held_inputs cts
puts "cts: [buffer_bare_inputs] inputs that the repair left bare buffered again"
foreach inst $latches {
  $inst setPlacementStatus PLACED
}
puts "cts: [adopt_into_regions] new cells joined the region they stand in"
detailed_placement
check_macros_and_cells

# Report timing after repair
estimate_parasitics -placement
report_corners cts
report_design_area

check_timing_after_tree
write_checkpoint cts
