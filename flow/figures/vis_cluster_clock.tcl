# Cluster clock tree picture

source [file join [file dirname [info script]] shapes.tcl]
set block [read_stage cts]

# Find the clock cells by the names that the trunk script and the tree builder give them
set roles [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_trunk_* $name] || [string match clock_port_* $name]} {
    dict set roles $inst trunk
  } elseif {[string match clock_tap_* $name]} {
    dict set roles $inst tap
  } elseif {[string match clock_delay_* $name]} {
    dict set roles $inst delay
  } elseif {[string match clkbuf_* $name]} {
    dict set roles $inst tree
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict set roles $inst gate
  }
}

# Count the test clock mux with the trunk, as the driver of the root buffer's input
set mux ""
dict for {inst role} $roles {
  if {[string match clock_trunk_root* [$inst getName]]} {
    set mux [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
}
if {$mux eq ""} {
  fail "no clock_trunk_root buffer in the cts layout"
}
dict set roles $mux trunk
puts "figure: clock mux [$mux getName] ([[$mux getMaster] getName])"

shape_area [$block getDieArea]
shape_style die none #000000 ""
shape_style tile #f2f2f2 #bfbfbf ""
shape_style cell #e3e3e3 none "other cells"
shape_style leaf_net #56b4e9 none "nets to registers and tile clk pins"
shape_style tree_net #0072b2 none "tree nets"
shape_style tap_net #e69f00 none "tap and delay nets"
shape_style trunk_net #d55e00 none "trunk nets"
shape_style tree #0072b2 none "tree buffers"
shape_style delay #e69f00 none "delay buffers"
shape_style gate #009e73 none "clock gates"
shape_style pin #000000 none "tile clk pins"
shape_style tap #ffffff #000000 "taps"
shape_style trunk #d55e00 #000000 "mux and trunk buffers"
shape_style name none #7f7f7f ""
shape_box die [$block getDieArea]

# Draw the tiles and the other cells faintly
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    shape_box tile $box
    regexp {\[([0-9]+)\]} [plain_name $inst] -> index
    shape_label name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] "tile $index"
    lassign [[$inst findITerm clk] getAvgXY] found x y
    shape_marker pin $x $y 2.0
  } elseif {[$master getType] eq "CORE" && ![dict exists $roles $inst]} {
    shape_box cell $box
  }
}

# Draw each clock cell as a marker, and its output net as lines to the sinks
# A net that reaches no clock cell is a leaf net.
set sides {trunk 3.0 tap 3.0 delay 1.5 tree 1.2 gate 1.2}
set net_styles {trunk trunk_net tap tap_net delay tap_net tree tree_net gate tree_net}
set widths {trunk_net 1.2 tap_net 0.6 tree_net 0.3 leaf_net 0.2}
set counts [dict create]
dict for {inst role} $roles {
  set box [$inst getBBox]
  shape_marker $role [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [dict get $sides $role]
  dict incr counts $role

  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found x0 y0
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set style leaf_net
  foreach sink $sinks {
    if {[dict exists $roles [$sink getInst]]} {
      set style [dict get $net_styles $role]
    }
  }
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    shape_line $style [dict get $widths $style] $x0 $y0 $x $y
  }
  dict incr counts $style
}
close_shapes
dict for {style count} $counts {
  puts "figure: $count $style"
}
