# Tile picture of the release 1.1 ECO

source [file join [file dirname [info script]] shapes.tcl]
set block [read_stage final]

# Read the cells that the ECO added
set added [dict create]
set listing [open $build_dir/added.txt]
foreach name [split [string trim [read $listing]] \n] {
  dict set added $name 1
}
close $listing
if {[dict size $added] == 0} {
  fail "no added cell listed in $build_dir/added.txt"
}

# Draw the release 1.0 cells in grey and the added cells over them
shape_area [$block getDieArea]
shape_style die none #000000 ""
shape_style start #c8c8c8 none "release 1.0 cells"
shape_style added #d55e00 none "cells added by the ECO (the lanes' first execute stage and its repair)"
shape_box die [$block getDieArea]
set counts [dict create start 0 added 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set style [expr {[dict exists $added [$inst getName]] ? "added" : "start"}]
  shape_box $style [$inst getBBox]
  dict incr counts $style
}
close_shapes
if {[dict get $counts added] != [dict size $added]} {
  fail "[dict get $counts added] of [dict size $added] added cells found in the layout"
}
dict for {style count} $counts {
  puts "figure: $count cells in $style"
}
