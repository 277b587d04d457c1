# Placement

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/regions.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/corners.tcl

read_kit SS
if {$level eq "vis_cluster"} {
  read_liberty $tile_dir/vis_tile_SS.lib
}
read_checkpoint scan
set block [ord::get_db_block]

read_constraints $::env(SDC_FILE)
read_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set chain_ports [own_chain_ports]

# Place once to find where the flops are
global_placement -timing_driven -density $place_density

# Put the spare groups on their grid, so that their flops join the chains
set die [$block getDieArea]
set boxes {}
dict for {name grid} $spare_grid {
  lappend boxes [list [spare_box $name] {*}$grid]
}
set points [spare_points $boxes]

# Keep the spine's groups off its busiest cut, where one group's wires took
# the global route one track over. A spine between two tile columns is cut
# across at y positions.
if {$level eq "vis_cluster"} {
  set axis [expr {$tile_arrangement eq "rows" ? "x" : "y"}]
  set length [microns [expr {$axis eq "x" ? [$die dx] : [$die dy]}]]
  lassign [most_nets_across 0 $length 5.0 $axis] most busiest
  set points [spare_clear_of_cut $points [spare_box spine] $busiest $spare_cut_clearance $axis]
  puts [format "place: %d nets cross the spine's busiest cut at %s %.0f um before the spares, which keep %.1f um off it" \
    $most $axis $busiest $spare_cut_clearance]
}
insert_spares $points $spare_gates $spare_tie $spare_flop
puts "place: [llength $points] spare groups, [llength [spare_insts]] spare cells"

# Stitch the chains by location
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
if {$chain_style eq "strips"} {
  set orders {}
  set axis [expr {$chain_edge in {east west} ? "y" : "x"}]
  foreach group [chain_groups $flops [llength $chain_ports] $axis] {
    set order [chain_loop $group $chain_edge]

    # Keep a synchronizer's first stage off the end of a chain
    set last [lindex $order end]
    if {$sync_first_stage ne "" && [regexp $sync_first_stage [plain_name $last]]} {
      set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    lappend orders $order
  }
} else {
  set orders [anchored_chains $flops $chain_ports $snake_strip $sync_first_stage]
}
set lengths {}
foreach index $chain_ports order $orders {
  stitch_chain $index scan_in\[$index\] scan_out\[$index\] $order $scan_buffer
  lappend lengths [llength $order]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "place: [llength $lengths] chains of $shortest to $longest flops"
set chain_report [open $build_dir/chains.rpt w]
foreach index $chain_ports length $lengths {
  puts $chain_report "scan_in\[$index\] scan_out\[$index\] $length"
}
close $chain_report
if {$longest > $chain_limit} {
  fail "a chain holds $longest flops, over $chain_limit"
}

# Buffer the ports and repair slew, load and fanout
buffer_ports -buffer_cell $port_buffer

# Give each tile pin that the settings name a buffer of its own at the pin
# Case analysis holds scan_en constant in both modes, so design repair sees
# no slew on its nets.
if {[info exists tile_pin_buffers]} {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $tile_pin_buffers {
      set iterm [$inst findITerm $name]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $tile_pin_buffer_cell -load_pins [sta::db_to_sta_pin $iterm] \
        -location [list [microns $x] [microns $y]] -buffer_name tile_pin_buffer_$count -net_name tile_pin_net_$count
      incr count
    }
  }
  puts "place: $count tile pins buffered at the pin"
}
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

repair_held_inputs place
global_connect
puts "place: [adopt_into_regions] new cells joined the region they stand in"
detailed_placement
optimize_mirroring
puts "place: [fix_spares] spare cells fixed where they were legalized"
check_macros_and_cells

# Check that scan_en reaches its loads through a tree
check_buffer_tree scan_en $max_fanout

# Report the wires that the spine carries
if {$level eq "vis_cluster"} {
  set die [$block getDieArea]
  if {$tile_arrangement eq "rows"} {
    lassign [most_nets_across 0 [microns [$die dx]] 5.0] most where
    puts [format "place: at most %d nets cross a vertical cut of the spine, at x %.0f um" $most $where]
  } else {
    lassign [most_nets_across 0 [microns [$die dy]] 5.0 y] most where
    puts [format "place: at most %d nets cross a horizontal cut of the spine, at y %.0f um" $most $where]
  }
}

# Report timing with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/placed_hold.rpt
set wns [expr {[worst_slack -max] / 1000.0}]
set tns [expr {[total_negative_slack -max] / 1000.0}]
puts [format "place: WNS %.3f ns, TNS %.3f ns at SS" $wns $tns]

# Check what CI holds the placement to
check_timing_setup
check_supply_pins

write_checkpoint placed
write_verilog $build_dir/placed.v
