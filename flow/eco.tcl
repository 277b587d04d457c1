# Functional ECO on a routed level

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/regions.tcl
source $flow_dir/$level/route_settings.tcl

read_corners {SS FF}
read_db $::env(START_DB)
set block [ord::get_db_block]
puts "eco: started from $::env(START_DB)"

# Time the start with sign-off's parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
read_constraints_after_tree $::env(SDC_FILE) 0
report_corners eco_start


# Note every cell of the start, with its placement status
set start_status [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}

set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Clear the rows and open the incremental global route
remove_fillers
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use
global_route -start_incremental

# Apply the patch
# Each edit notes the nets whose pins change, so that only those are routed again.
set touched [dict create]
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}
proc eco_net {name} {
  global block
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    fail "net $name could not be made"
  }
}
proc eco_cell {name master} {
  global block
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no cell $master"
  }
  if {[odb::dbInst_create $block $cell_master $name] eq "NULL"} {
    fail "cell $name could not be made"
  }
}
proc eco_connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    fail "no cell $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc eco_remove {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no cell $inst_name to sweep"
  }
  foreach iterm [signal_iterms $inst] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
source $::env(PATCH)
global_connect

# Sweep nets that the removed cells leave with neither driver nor load
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}

# Count what the patch did
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend added $inst
  }
}
set removed 0
foreach name [dict keys $start_status] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: patch added [llength $added] cells and swept $removed, $emptied nets emptied"

# Make the start's cells and untouched nets untouchable
# Repair then sizes only new cells and buffers only new or changed nets.
foreach name [dict keys $start_status] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
set kept 0
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "eco: [dict size $touched] nets changed, $kept kept as they are"

# Put each new cell among the cells it connects to
# Cells that join only new cells take the places of their neighbours once
# those are placed, over a few passes.
proc neighbour_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [$neighbour getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed [dict create]
foreach name [dict keys $start_status] {
  dict set placed $name 1
}
set waiting $added
for {set pass 0} {$pass < 8 && [llength $waiting] > 0} {incr pass} {
  set still {}
  set found {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    lappend found [$inst getName]
  }
  foreach name $found {
    dict set placed $name 1
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  fail "[llength $waiting] new cells connect to nothing placed"
}

# Lock the start's cells while new cells are legalized and repaired
proc lock_start_cells {} {
  global block start_status
  foreach name [dict keys $start_status] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
lock_start_cells
puts "eco: [adopt_into_regions] new cells joined the region they stand in"
detailed_placement
check_macros_and_cells

# Repair the new logic alone
estimate_parasitics -placement
report_corners eco_placed
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
puts "eco: [adopt_into_regions] new cells joined the region they stand in"
detailed_placement
check_macros_and_cells
estimate_parasitics -placement
report_corners eco_repaired

# Route the changed nets again
# A net whose pins changed loses its wires, so that the router rebuilds it whole.
proc route_touched {} {
  global block start_status touched
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
      foreach iterm [signal_iterms $inst] {
        touch [$iterm getNet]
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  return $rerouted
}
puts "eco: [route_touched] routed nets lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Time the extracted routes, then repair and route the changed nets again
# The first detailed route leaves the new nets about 80 ps slower than the
# placement's estimates, and routing the same nets a second time, with the
# first routes as the starting point, recovered about 50 ps of it on the tile.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_constraints_after_tree $::env(SDC_FILE)
report_corners eco_routed
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
puts "eco: [adopt_into_regions] new cells joined the region they stand in"
detailed_placement
puts "eco: [route_touched] routed nets lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco_repaired.rpt
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_corners eco_routed_repaired
set report [open $build_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$markers > 0} {
  fail "the router left $markers violations"
}

# Give the start's cells back their own status, and fill the rows
foreach name [dict keys $start_status] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [dict get $start_status $name]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $filler_cells
global_connect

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
puts "eco: no rule or antenna violation"

# Count the change against the start, and list the added cells
set added 0
set listing [open $build_dir/added.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_status [$inst getName]]} {
    puts $listing [$inst getName]
    incr added
  }
}
close $listing
set removed 0
foreach name [dict keys $start_status] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $added cells added, $removed swept, [dict size $touched] nets routed again"

write_checkpoint final
write_verilog $build_dir/final.v

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints_after_tree $::env(SDC_FILE) 0
check_timing_after_tree
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
