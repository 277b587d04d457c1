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
puts [format "floorplan: %d tiles of %.3f x %.3f um in two %s" [llength $tiles] $tile_width $tile_height $tile_arrangement]

# Sort the top's cells into the link end, spine and memory end
set ends [expr {$tile_arrangement eq "rows" ? {west east} : {south north}}]
lassign $ends link_end memory_end
set owners {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach group [list $link_end spine $memory_end] {
    if {[regexp [set ${group}_units] $name]} {
      dict set owners $inst $group
    }
  }
}
set owners [assign_by_connectivity $owners $wide_net]

# Count logic that several groups drive with the link end
foreach inst [$block getInsts] {
  if {![dict exists $owners $inst] && [[$inst getMaster] getType] eq "CORE"} {
    dict set owners $inst $link_end
  }
}
set areas [group_areas $owners]
dict for {group area} $areas {
  puts [format "floorplan: %s logic %.1f um2 with scan flops" $group $area]
}

# Check the fixed outline against the tiles, the spine and the end strips
# The spine must carry its wires and hold its logic, and the strips their
# minimum; the stage stops rather than grow the outline.
if {$tile_arrangement eq "rows"} {
  set tracks_per_um [expr {0.5 / 0.036 + 1 / 0.048 + 0.86 / 0.064}]
  set spine_across $spine_height
  set spine_length [expr {$columns * $tile_width + ($columns - 1) * $channel_width}]
  set width [expr {$west_width + $spine_length + $east_width}]
  set height [expr {2 * $tile_height + $spine_height}]
  set link_depth $west_width
  set memory_depth $east_width
} else {
  # Count the tracks that the straps parallel to the buses leave
  # A strap blocks the tracks within half its width and one and a half
  # pitches, and each layer's straps come in VDD and VSS pairs.
  set tracks_per_um 0.0
  foreach layer $spine_layers {
    lassign $layer name pitch share strap_width strap_pitch
    if {$strap_pitch > 0} {
      set blocked [expr {2 * ceil(($strap_width + 1.5 * $pitch) / $pitch - 0.001) * $pitch / $strap_pitch}]
      set share [expr {$share * (1 - $blocked)}]
    }
    puts [format "floorplan: spine layer %s, %.1f tracks per um, %.1f%% of them for the buses" \
      $name [expr {1 / $pitch}] [expr {100 * $share}]]
    set tracks_per_um [expr {$tracks_per_um + $share / $pitch}]
  }
  set spine_across $spine_width
  set spine_length [expr {$columns * $tile_height + ($columns - 1) * $channel_width}]
  set width [expr {2 * $tile_width + $spine_width}]
  set height [expr {$south_height + $spine_length + $north_height}]
  set link_depth $south_height
  set memory_depth $north_height
}
set wire_height [expr {$spine_wires / $tracks_per_um / $spine_fill + 2 * $tile_halo}]
set logic_height [expr {[dict get $areas spine] / $utilization / $spine_length + 2 * $tile_halo}]
puts [format "floorplan: spine of %.2f um, %.1f um needed for %d wires, %.1f um for its logic" \
  $spine_across $wire_height $spine_wires $logic_height]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail [format "columns, tiles, channels and spine make %.3f x %.3f um, not the %.3f x %.3f um outline" \
    $width $height $die_width $die_height]
}
if {$spine_across + 0.0005 < max($wire_height, $logic_height)} {
  fail [format "the %.2f um spine is lower than the %.2f um that its wires and logic need" \
    $spine_across [expr {max($wire_height, $logic_height)}]]
}
if {min($link_depth, $memory_depth) < $column_min || $channel_width < 2 * $tile_halo} {
  fail "a column is under $column_min um or a channel under the two tiles' halos"
}
set edge_length [expr {$tile_arrangement eq "rows" ? $height : $width}]
set strip [expr {$tile_arrangement eq "rows" ? "column" : "row"}]
foreach group $ends depth [list $link_depth $memory_depth] {
  set need [expr {[dict get $areas $group] / $utilization / $edge_length}]
  puts [format "floorplan: %s %s %.3f um, %.3f um for its own units' logic at %.0f%%" \
    $group $strip $depth $need [expr {100 * $utilization}]]
}
set width $die_width
set height $die_height
if {$tile_arrangement eq "rows"} {
  puts [format "floorplan: outline %.3f x %.3f um, west column %.3f, spine %.3f high, east column %.3f, channels %.3f" \
    $width $height $west_width $spine_height $east_width $channel_width]
} else {
  puts [format "floorplan: outline %.3f x %.3f um, south row %.3f, spine %.3f wide, north row %.3f, channels %.3f" \
    $width $height $south_height $spine_width $north_height $channel_width]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Keep stacked tiles on the horizontal track grid
# A tile in a column has its pins on M4 and M6, so each tile's origin must
# lie a whole number of both layers' pitches from the track origin.
if {$tile_arrangement eq "columns"} {
  set grid 1
  foreach layer {M4 M6} {
    set pitch [expr {[lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY] 1]
      - [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY] 0]}]
    for {set common $grid} {$common % $pitch != 0} {incr common $grid} {}
    set grid $common
  }
  foreach span [list $south_height [expr {$tile_height + $channel_width}]] {
    if {[dbu $span] % $grid != 0} {
      fail [format "a tile origin step of %.3f um is off the %.3f um grid of M4 and M6" $span [microns $grid]]
    }
  }
  puts [format "floorplan: tile pitch %.3f um, %d steps of the %.3f um grid of M4 and M6" \
    [expr {$tile_height + $channel_width}] [expr {[dbu [expr {$tile_height + $channel_width}]] / $grid}] [microns $grid]]
}

# Place the bottom row as drawn and the top row mirrored, pins on the spine
# In columns, the west column is placed as drawn and the east one mirrored
# about its vertical axis, so that tiles k and k + 4 share a row of the spine.
foreach tile $tiles {
  lassign $tile index inst
  set column [expr {$index % $columns}]
  if {$tile_arrangement eq "columns"} {
    set y [expr {$south_height + $column * ($tile_height + $channel_width)}]
    if {$index < $columns} {
      place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$tile_width + $spine_width}] $y] -orientation MY
    }
  } elseif {$index < $columns} {
    set x [expr {$west_width + $column * ($tile_width + $channel_width)}]
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0
  } else {
    set x [expr {$west_width + $column * ($tile_width + $channel_width)}]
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
if {$tile_arrangement eq "rows"} {
  set spine_low [expr {$tile_height + $tile_halo}]
  set spine_high [expr {$tile_height + $spine_height - $tile_halo}]
  set east_low [expr {$width - $east_width}]
  set boxes [dict create \
    west [list 0 0 $west_width $height] \
    spine [list $west_width $spine_low $east_low $spine_high] \
    east [list $east_low 0 $width $height]]
} else {
  set north_low [expr {$height - $north_height}]
  set boxes [dict create \
    south [list 0 0 $width $south_height] \
    spine [list [expr {$tile_width + $tile_halo}] $south_height [expr {$width - $tile_width - $tile_halo}] $north_low] \
    north [list 0 $north_low $width $height]]
}
dict for {group box} $boxes {
  lassign $box x_low y_low x_high y_high
  puts [format "floorplan: %s area %.2f %.2f %.2f %.2f at %.1f%%" $group {*}$box \
    [expr {100.0 * [dict get $areas $group] / (($x_high - $x_low) * ($y_high - $y_low))}]]
}

# Keep edge pins off the M5 straps where the settings ask
# A pin there takes the place of the via stack that joins the edge row's rail
# to the strap above it.
set edge_avoid {}
if {$edge_pins_off_straps} {
  set edge_avoid [strap_spans $m5_offset $m5_width $m5_spacing $m5_pitch [expr {max($width, $height)}] 0.15]
}

# Place the clocks at the southwest corner, then reset and test control
# Positions count from the corner along the link edge.
set link_length [expr {$link_end eq "west" ? $height : $width}]
set link_targets {}
set position 1.0
foreach name {clk scan_clk rst_n test_mode scan_en} {
  lappend link_targets [list $position $name]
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
set chain_span [expr {0.15 * $link_length}]
foreach index $top_chains {
  set offset [expr {8.0 + $chain_span * [lsearch $top_chains $index] / [llength $top_chains]}]
  lappend link_targets [list $offset scan_in\[$index\]] [list [expr {$offset + 0.3}] scan_out\[$index\]]
}
set link_low [expr {8.0 + $chain_span + 2.0}]
set hart_span [expr {($link_length - $link_low - 1.0) / 4}]
for {set hart 0} {$hart < 4} {incr hart} {
  set ports [concat [get_ports cmd${hart}_*] [get_ports rsp${hart}_*]]
  set step [expr {$hart_span / [llength $ports]}]
  set position [expr {$link_low + $hart * $hart_span}]
  foreach port $ports {
    lappend link_targets [list $position [get_full_name $port]]
    set position [expr {$position + $step}]
  }
}
place_edge_pins $link_targets $link_end $edge_pin_layer $pin_gap_tracks $edge_avoid

# Spread the memory port over its edge, loads first
set memory_ports [concat [get_ports mem_ld_*] [get_ports mem_st_*]]
set memory_length [expr {$memory_end eq "east" ? $height : $width}]
set step [expr {($memory_length - 2.0) / [llength $memory_ports]}]
set position 1.0
set memory_targets {}
foreach port $memory_ports {
  lappend memory_targets [list $position [get_full_name $port]]
  set position [expr {$position + $step}]
}
place_edge_pins $memory_targets $memory_end $edge_pin_layer $pin_gap_tracks $edge_avoid

# Put each tile chain's ends over the tile's own scan pins
# Bottom row chains leave on the south edge, top row chains on the north.
# In columns the chains of the two southern tile rows leave on the south
# edge and the others on the north, each over its tile beside the spine, so
# that they run on M7 over the tile and not along the spine.
set north_targets {}
set south_targets {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {$tile_arrangement eq "columns"} {
      # Count along each edge and column, since two tile rows share an edge
      set box [$inst getBBox]
      set row [expr {round(([microns [$box yMin]] - $south_height) / ($tile_height + $channel_width))}]
      set side [expr {$row < $columns / 2 ? "south" : "north"}]
      dict incr chain_pins "$side [$inst getOrient]"
      set inward [expr {$chain_pin_offset + $chain_pin_step * [dict get $chain_pins "$side [$inst getOrient]"]}]
      if {[$inst getOrient] eq "R0"} {
        set x [expr {[microns [$box xMax]] - $inward}]
      } else {
        set x [expr {[microns [$box xMin]] + $inward}]
      }
      lappend ${side}_targets [list $x $name]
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
