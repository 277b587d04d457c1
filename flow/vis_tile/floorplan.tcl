# Tile floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/regions.tcl
source $flow_dir/common/pins.tcl

read_kit SS
read_verilog $build_dir/synth.v
link_design vis_tile
set block [ord::get_db_block]

# Measure the cell area as it stands after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [scan_area $inst]}]
}

# Take the fixed outline, and stop when the cells no longer fit in it
set width $die_width
set height $die_height
if {abs($width / $outline_grid_x - round($width / $outline_grid_x)) > 1e-6
    || abs($height / $outline_grid_y - round($height / $outline_grid_y)) > 1e-6} {
  fail [format "the outline %.3f x %.3f um is not on the %.3f x %.3f um grid" $width $height $outline_grid_x $outline_grid_y]
}
set needed [expr {$cell_area / ($width * $height)}]
if {$needed > $utilization_max} {
  set side [expr {sqrt($cell_area / $utilization)}]
  fail [format "cell area %.1f um2 with scan flops needs %.1f%% of the fixed %.3f x %.3f um outline, over the %.0f%% ceiling; a square at %.0f%% would be %.3f um" \
    $cell_area [expr {100.0 * $needed}] $width $height [expr {100.0 * $utilization_max}] [expr {100.0 * $utilization}] $side]
}
puts [format "floorplan: cell area %.1f um2 with scan flops, fixed outline %.3f x %.3f um at %.1f%%" \
  $cell_area $width $height [expr {100.0 * $needed}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Find each lane's registers and clock gates by instance name
set owners {}
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [plain_name $inst] -> lane]} {
    dict set owners $inst $lane
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
if {$lanes == 0} {
  fail "no lane instances match $lane_pattern"
}
set owners [assign_by_connectivity $owners $wide_net]
set areas [group_areas $owners]
set lane_width [expr {$width / $lanes}]

# Give the issue logic a strip along the north edge, at the same density
set row_height 0.27
set issue_area [dict get $areas rest]
set issue_height [expr {max($issue_strip_min, ceil($issue_area / $utilization / $width / $row_height) * $row_height)}]
set lane_top [expr {$height - $issue_height}]
puts [format "floorplan: %d lanes of %.3f um, issue strip %.2f um high (%.1f um2 of cells)" \
  $lanes $lane_width $issue_height $issue_area]

# Fence each lane as a column under the issue strip
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x_low [expr {$lane * $lane_width}]
  set x_high [expr {$x_low + $lane_width}]
  set count [fence lane_$lane $owners $lane [list $x_low 0 $x_high $lane_top]]
  puts [format "floorplan: lane %d column x %.2f to %.2f, %d cells at %.1f%%" $lane $x_low $x_high $count \
    [expr {100.0 * [dict get $areas $lane] / ($lane_width * $lane_top)}]]
}

# Place every pin on the north edge, each lane's pins above its column
set chains [llength [get_ports scan_in*]]
set targets {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus_width [llength [get_ports $bus\[*\]]]
  } else {
    set bus $name
    set bit 0
    set bus_width 1
  }
  switch $bus {
    scan_in {
      set x [expr {($bit + 0.3) * $width / $chains}]
    }
    scan_out {
      set x [expr {($bit + 0.7) * $width / $chains}]
    }
    clk - rst_n - scan_en {
      set x [expr {$width / 2}]
    }
    default {
      # Spread each bus over the lanes in bit order, so a lane's bits sit over it
      set lane [expr {$bit * $lanes / $bus_width}]
      set per_lane [expr {double($bus_width) / $lanes}]
      set slot [expr {$bit - $lane * $per_lane}]
      set x [expr {($lane + ($slot + 0.5) / $per_lane) * $lane_width}]
    }
  }
  lappend targets [list $x $name]
}

# Keep the pins clear of the power straps
set straps [strap_spans $m5_offset $m5_width $m5_spacing $m5_pitch $width 0.1]
place_edge_pins $targets north $pin_layer $pin_gap_tracks $straps

write_checkpoint floorplan
