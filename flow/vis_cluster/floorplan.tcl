# Cluster floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/regions.tcl
source $flow_dir/common/pins.tcl

read_kit SS
read_tile_views SS
read_verilog $build_dir/synth.v
link_design vis_cluster
set block [ord::get_db_block]

# Find the tiles and number them as the RTL does
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[([0-9]+)\]} [plain_name $inst] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set columns [expr {[llength $tiles] / 2}]
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
puts [format "floorplan: %d tiles of %.3f x %.3f um in two rows" [llength $tiles] $tile_width $tile_height]

# Sort the top's cells into west column, spine and east column
set owners {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach group {west spine east} {
    if {[regexp [set ${group}_units] $name]} {
      dict set owners $inst $group
    }
  }
}
set owners [assign_by_connectivity $owners $wide_net]

# Count logic that several groups drive with the west column
foreach inst [$block getInsts] {
  if {![dict exists $owners $inst] && [[$inst getMaster] getType] eq "CORE"} {
    dict set owners $inst west
  }
}
set areas [group_areas $owners]
dict for {group area} $areas {
  puts [format "floorplan: %s logic %.1f um2 with scan flops" $group $area]
}

# Check the fixed outline against the tiles, the spine and the columns
# The spine must carry its wires and hold its logic, and the columns their
# minimum; the stage stops rather than grow the outline.
set tracks_per_um [expr {0.5 / 0.036 + 1 / 0.048 + 0.86 / 0.064}]
set wire_height [expr {$spine_wires / $tracks_per_um / $spine_fill + 2 * $tile_halo}]
set spine_length [expr {$columns * $tile_width + ($columns - 1) * $channel_width}]
set logic_height [expr {[dict get $areas spine] / $utilization / $spine_length + 2 * $tile_halo}]
set width [expr {$west_width + $spine_length + $east_width}]
set height [expr {2 * $tile_height + $spine_height}]
puts [format "floorplan: spine of %.2f um, %.1f um needed for %d wires, %.1f um for its logic" \
  $spine_height $wire_height $spine_wires $logic_height]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail [format "columns, tiles, channels and spine make %.3f x %.3f um, not the %.3f x %.3f um outline" \
    $width $height $die_width $die_height]
}
if {$spine_height + 0.0005 < max($wire_height, $logic_height)} {
  fail [format "the %.2f um spine is lower than the %.2f um that its wires and logic need" \
    $spine_height [expr {max($wire_height, $logic_height)}]]
}
if {min($west_width, $east_width) < $column_min || $channel_width < 2 * $tile_halo} {
  fail "a column is under $column_min um or a channel under the two tiles' halos"
}
foreach group {west east} {
  set need [expr {[dict get $areas $group] / $utilization / $height}]
  puts [format "floorplan: %s column %.3f um, %.3f um for its own units' logic at %.0f%%" \
    $group [set ${group}_width] $need [expr {100 * $utilization}]]
}
set width $die_width
set height $die_height
puts [format "floorplan: outline %.3f x %.3f um, west column %.3f, spine %.3f high, east column %.3f, channels %.3f" \
  $width $height $west_width $spine_height $east_width $channel_width]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the bottom row as drawn and the top row mirrored, pins on the spine
foreach tile $tiles {
  lassign $tile index inst
  set column [expr {$index % $columns}]
  set x [expr {$west_width + $column * ($tile_width + $channel_width)}]
  if {$index < $columns} {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$tile_height + $spine_height}]] -orientation MX
  }
  set box [$inst getBBox]
  puts [format "floorplan: tile %d at %.3f %.3f %s" $index [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# Cut the rows around the tiles and drop those left in the channels
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width

# Report how full the columns and the spine will be
# They are not fenced. The placer closes a fence to every cell outside its
# group, so logic shared by two units and the repair buffers were driven out
# of the columns, and the placed slack fell from -64 to -865 ps.
set spine_low [expr {$tile_height + $tile_halo}]
set spine_high [expr {$tile_height + $spine_height - $tile_halo}]
set east_low [expr {$width - $east_width}]
set boxes [dict create \
  west [list 0 0 $west_width $height] \
  spine [list $west_width $spine_low $east_low $spine_high] \
  east [list $east_low 0 $width $height]]
dict for {group box} $boxes {
  lassign $box x_low y_low x_high y_high
  puts [format "floorplan: %s area %.2f %.2f %.2f %.2f at %.1f%%" $group {*}$box \
    [expr {100.0 * [dict get $areas $group] / (($x_high - $x_low) * ($y_high - $y_low))}]]
}

# Place the clocks at the southwest corner, then reset and test control
set west_targets {}
set position 1.0
foreach name {clk scan_clk rst_n test_mode scan_en} {
  lappend west_targets [list $position $name]
  set position [expr {$position + 1.0}]
}

# Follow with the top's own chain ends, then the links hart by hart
set top_chains {}
foreach port [lsort -dictionary [get_ports scan_in*]] {
  set name [get_full_name $port]
  set on_tile 0
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_tile 1
    }
  }
  if {!$on_tile} {
    regexp {\[([0-9]+)\]} $name -> index
    lappend top_chains $index
  }
}
set chain_span [expr {0.15 * $height}]
foreach index $top_chains {
  set offset [expr {8.0 + $chain_span * [lsearch $top_chains $index] / [llength $top_chains]}]
  lappend west_targets [list $offset scan_in\[$index\]] [list [expr {$offset + 0.3}] scan_out\[$index\]]
}
set link_low [expr {8.0 + $chain_span + 2.0}]
set hart_span [expr {($height - $link_low - 1.0) / 4}]
for {set hart 0} {$hart < 4} {incr hart} {
  set ports [concat [get_ports cmd${hart}_*] [get_ports rsp${hart}_*]]
  set step [expr {$hart_span / [llength $ports]}]
  set position [expr {$link_low + $hart * $hart_span}]
  foreach port $ports {
    lappend west_targets [list $position [get_full_name $port]]
    set position [expr {$position + $step}]
  }
}
place_edge_pins $west_targets west $edge_pin_layer $pin_gap_tracks

# Spread the memory port over the east edge, loads below stores
set east_ports [concat [get_ports mem_ld_*] [get_ports mem_st_*]]
set step [expr {($height - 2.0) / [llength $east_ports]}]
set position 1.0
set east_targets {}
foreach port $east_ports {
  lappend east_targets [list $position [get_full_name $port]]
  set position [expr {$position + $step}]
}
place_edge_pins $east_targets east $edge_pin_layer $pin_gap_tracks

# Put each tile chain's ends over the tile's own scan pins
# Bottom row chains leave on the south edge, top row chains on the north.
set north_targets {}
set south_targets {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set x [microns [expr {[lindex [$inst getLocation] 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {[$inst getOrient] eq "R0"} {
      lappend south_targets [list $x $name]
    } else {
      lappend north_targets [list $x $name]
    }
  }
}
set straps [strap_spans $m7_offset $m7_width [expr {$m7_pitch / 2 - $m7_width}] $m7_pitch $width 0.15]
place_edge_pins $south_targets south $tile_pin_layer $pin_gap_tracks $straps
place_edge_pins $north_targets north $tile_pin_layer $pin_gap_tracks $straps

write_checkpoint floorplan
