# Tile picture by lane

source [file join [file dirname [info script]] shapes.tcl]
set block [read_stage placed]

# Find each lane's registers by name, and its logic by connectivity
set owners {}
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [plain_name $inst] -> lane]} {
    dict set owners $inst $lane
  }
}
set owners [assign_by_connectivity $owners $wide_net]
set lanes [llength [lsort -unique [dict values $owners]]]
if {$lanes == 0} {
  fail "no cell matches $lane_pattern"
}

# Give each lane a colour of its own, and the issue strip another
set lane_colours {#e69f00 #56b4e9 #009e73 #cc79a7 #f0e442 #0072b2 #999999 #7f3f00}
if {$lanes > [llength $lane_colours]} {
  fail "$lanes lanes and only [llength $lane_colours] colours"
}
shape_area [$block getDieArea]
shape_style die none #000000 ""
for {set lane 0} {$lane < $lanes} {incr lane} {
  shape_style lane_$lane [lindex $lane_colours $lane] none "lane $lane"
}
shape_style issue #404040 none "issue strip (tile_issue, output register, port and repair buffers)"
shape_style spare #d00000 #000000 "spare cells"
shape_style fence none #000000 "lane fence"
shape_box die [$block getDieArea]

# Draw every standard cell in its lane's colour
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set style [expr {[dict exists $owners $inst] ? "lane_[dict get $owners $inst]" : "issue"}]
  if {[string match spare_g* [$inst getName]]} {
    set style spare
  }
  shape_box $style [$inst getBBox]
  dict incr counts $style
}

# Outline the lanes' fences
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    shape_box fence $box
  }
}
close_shapes
dict for {style count} $counts {
  puts "figure: $count cells in $style"
}
