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

# Give the issue logic a strip along its side, at the same density
set row_height 0.27
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set issue_area [dict get $areas rest]
switch $issue_side {
  north {
    set issue_height [expr {max($issue_strip_min, ceil($issue_area / $utilization / $width / $row_height) * $row_height)}]
    set lane_box [list 0 0 $width [expr {$height - $issue_height}]]
    puts [format "floorplan: %d lanes of %.3f um, issue strip %.2f um high (%.1f um2 of cells)" \
      $lanes [expr {$width / $lanes}] $issue_height $issue_area]
  }
  east {
    set issue_width [expr {max($issue_strip_min, ceil($issue_area / $utilization / $height / $site_width) * $site_width)}]
    set lane_box [list 0 0 [expr {$width - $issue_width}] $height]
    puts [format "floorplan: %d lanes, issue strip %.2f um wide (%.1f um2 of cells)" $lanes $issue_width $issue_area]
  }
}

# Fence each lane as a column or as a stripe in the rest of the tile
# Stripes run east to west and end on row edges.
lassign $lane_box box_x_low box_y_low box_x_high box_y_high
set lane_width [expr {($box_x_high - $box_x_low) / $lanes}]
set rows [expr {round(($box_y_high - $box_y_low) / $row_height)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  switch $lane_shape {
    columns {
      set x_low [expr {$box_x_low + $lane * $lane_width}]
      set x_high [expr {$x_low + $lane_width}]
      set box [list $x_low $box_y_low $x_high $box_y_high]
      set label [format "column x %.2f to %.2f" $x_low $x_high]
    }
    stripes {
      set y_low [expr {$box_y_low + round($lane * $rows / double($lanes)) * $row_height}]
      set y_high [expr {$box_y_low + round(($lane + 1) * $rows / double($lanes)) * $row_height}]
      set box [list $box_x_low $y_low $box_x_high $y_high]
      set label [format "stripe y %.2f to %.2f" $y_low $y_high]
    }
  }
  set count [fence lane_$lane $owners $lane $box]
  lassign $box x_low y_low x_high y_high
  puts [format "floorplan: lane %d %s, %d cells at %.1f%%" $lane $label $count \
    [expr {100.0 * [dict get $areas $lane] / (($x_high - $x_low) * ($y_high - $y_low))}]]
}

# Place every pin on the pin edge, each lane's pins beside its lane
# Along the north edge positions run west to east, along the east edge south
# to north.
set length [expr {$pin_edge in {north south} ? $width : $height}]
set lane_pitch [expr {$length / $lanes}]
set chains [llength [get_ports scan_in*]]

# Rank each lane's pins in the given bus order, where the level gives one
set ranks {}
foreach bus $pin_buses {
  set ports [get_ports $bus\[*\]]
  set bus_width [llength $ports]
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    set lane [expr {$bit * $lanes / $bus_width}]
    dict lappend ranks $lane $bus\[$bit\]
  }
}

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
      set x [expr {($bit + 0.3) * $length / $chains}]
    }
    scan_out {
      set x [expr {($bit + 0.7) * $length / $chains}]
    }
    clk - rst_n - scan_en {
      set x [expr {$length / 2}]
    }
    default {
      set lane [expr {$bit * $lanes / $bus_width}]
      if {$bus in $pin_buses} {
        # Space the lane's pins evenly in bus order
        set order [dict get $ranks $lane]
        set rank [lsearch -exact $order $name]
        set x [expr {($lane + ($rank + 0.5) / [llength $order]) * $lane_pitch}]
      } else {
        # Spread each bus over the lanes in bit order, so a lane's bits sit beside it
        set per_lane [expr {double($bus_width) / $lanes}]
        set slot [expr {$bit - $lane * $per_lane}]
        set x [expr {($lane + ($slot + 0.5) / $per_lane) * $lane_pitch}]
      }
    }
  }
  lappend targets [list $x $name]
}

# Keep the pins clear of the power straps on their layer
set straps {}
if {$pin_layer eq "M5"} {
  set straps [strap_spans $m5_offset $m5_width $m5_spacing $m5_pitch $width 0.1]
}
place_edge_pins $targets $pin_edge $pin_layer $pin_gap_tracks $straps

write_checkpoint floorplan
