# Cluster picture by unit

source [file join [file dirname [info script]] shapes.tcl]
set block [read_stage placed]

# Sort the top's cells into units by name, and their logic by connectivity
set owners {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach unit {west spine east} {
    if {[regexp [set ${unit}_units] $name]} {
      dict set owners $inst $unit
    }
  }
}
set owners [assign_by_connectivity $owners $wide_net]

shape_area [$block getDieArea]
shape_style die none #000000 ""
shape_style tile #d9d9d9 #7f7f7f "tiles (vis_tile)"
shape_style shared #7f7f7f none "shared logic, port and repair buffers"
shape_style west #d55e00 none "hart queues, arbiter, configuration, results"
shape_style spine #0072b2 none "issue_spine"
shape_style east #009e73 none "load_unit, store_unit"
shape_style spare #d00000 #000000 "spare cells"
shape_style name none #000000 ""
shape_box die [$block getDieArea]

# Draw the tiles as blocks and every standard cell in its unit's colour
set counts [dict create tile 0 shared 0 west 0 spine 0 east 0 spare 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set style tile
    set box [$inst getBBox]
    regexp {\[([0-9]+)\]} [plain_name $inst] -> index
    shape_label name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] "tile $index"
  } elseif {[string match spare_g* [$inst getName]]} {
    set style spare
  } elseif {[$master getType] eq "CORE"} {
    set style [expr {[dict exists $owners $inst] ? [dict get $owners $inst] : "shared"}]
  } else {
    continue
  }
  shape_box $style [$inst getBBox]
  dict incr counts $style
}
close_shapes
dict for {style count} $counts {
  puts "figure: $count cells in $style"
}
