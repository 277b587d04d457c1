# Figure shapes

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source $flow_dir/common/regions.tcl

# Read a stage's DEF over the kit's views and, in the cluster, the tile's
proc read_stage {stage} {
  global platform_dir level tile_dir build_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  if {$level eq "vis_cluster"} {
    read_lef $tile_dir/vis_tile.lef
  }
  read_def $build_dir/$stage.def
  puts "figure: read $build_dir/$stage.def"
  return [ord::get_db_block]
}

# The drawing script takes these records, one a line, in microns
# Styles are drawn in the order given, so a later style covers an earlier one.
set shapes_path $::env(SHAPES)
set shapes [open $shapes_path w]

proc shape_area {rect} {
  global shapes
  puts $shapes [format "area %.3f %.3f %.3f %.3f" [microns [$rect xMin]] [microns [$rect yMin]] \
    [microns [$rect xMax]] [microns [$rect yMax]]]
}

# A fill or frame of none leaves that part out, and an empty label keeps the
# style out of the legend
proc shape_style {name fill frame label} {
  global shapes
  puts $shapes "style $name $fill $frame $label"
}

proc shape_box {style rect} {
  global shapes
  puts $shapes [format "box %s %.3f %.3f %.3f %.3f" $style [microns [$rect xMin]] [microns [$rect yMin]] \
    [microns [$rect xMax]] [microns [$rect yMax]]]
}

# Square of a given side around a point, for cells too small to see
proc shape_marker {style x y side} {
  global shapes
  set half [expr {$side / 2.0}]
  puts $shapes [format "box %s %.3f %.3f %.3f %.3f" $style [expr {[microns $x] - $half}] [expr {[microns $y] - $half}] \
    [expr {[microns $x] + $half}] [expr {[microns $y] + $half}]]
}

proc shape_line {style width x0 y0 x1 y1} {
  global shapes
  puts $shapes [format "line %s %.3f %.3f %.3f %.3f %.3f" $style $width [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

proc shape_label {style x y text} {
  global shapes
  puts $shapes [format "label %s %.3f %.3f %s" $style [microns $x] [microns $y] $text]
}

proc close_shapes {} {
  global shapes shapes_path
  close $shapes
  puts "figure: wrote $shapes_path"
}
