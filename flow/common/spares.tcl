# Spare cells for metal-only changes
# A group holds one gate of each kind in spare_gates, a tie cell that holds
# their inputs and the flop's data low, and a free scan flop. Gates and tie are
# untouchable, with open outputs. The flop takes its region's clock and the
# scan enable, and the chains are stitched through it with the other flops.

# Box of a region that carries spares, in um
# The tile spreads them over its lanes and its issue strip; the cluster over
# its columns and the spine between the tile rows.
proc spare_box {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  # The tile's lanes lie within their fences, the issue strip beyond them
  # on its side, north or east
  if {$name in {lanes strip}} {
    global issue_side
    set side [expr {[info exists issue_side] ? $issue_side : "north"}]
    set lane_end 0
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set lane_end [expr {max($lane_end, [microns [expr {$side eq "east" ? [$box xMax] : [$box yMax]}]])}]
      }
    }
    if {$lane_end == 0} {
      fail "no lane fences for the spare region $name"
    }
    if {$side eq "east"} {
      return [expr {$name eq "lanes" ? [list 0 0 $lane_end $height] : [list $lane_end 0 $width $height]}]
    }
    return [expr {$name eq "lanes" ? [list 0 0 $width $lane_end] : [list 0 $lane_end $width $height]}]
  }
  global tile_arrangement
  if {$tile_arrangement eq "columns"} {
    return [spare_box_columns $name $width $height]
  }
  set low_row_top 0
  set high_row_bottom $height
  set tiles_left $width
  set tiles_right 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set tiles_left [expr {min($tiles_left, [microns [$box xMin]])}]
    set tiles_right [expr {max($tiles_right, [microns [$box xMax]])}]
    if {[$box yMin] == 0} {
      set low_row_top [expr {max($low_row_top, [microns [$box yMax]])}]
    } else {
      set high_row_bottom [expr {min($high_row_bottom, [microns [$box yMin]])}]
    }
  }
  global tile_halo
  set west_edge [expr {$tiles_left - $tile_halo}]
  set east_edge [expr {$tiles_right + $tile_halo}]
  switch $name {
    west { return [list 0 0 $west_edge $height] }
    east { return [list $east_edge 0 $width $height] }
    west_low { return [list 0 0 $west_edge $low_row_top] }
    west_high { return [list 0 $high_row_bottom $west_edge $height] }
    east_low { return [list $east_edge 0 $width $low_row_top] }
    east_high { return [list $east_edge $high_row_bottom $width $height] }
    spine { return [list $tiles_left [expr {$low_row_top + $tile_halo}] $tiles_right [expr {$high_row_bottom - $tile_halo}]] }
  }
  fail "no spare region $name"
}

# Box of a spare region of a cluster whose tiles stand in two columns
# The spine runs north between the columns, with a row of the top's own
# logic south and north of the tiles.
proc spare_box_columns {name width height} {
  global tile_halo
  set west_right 0
  set east_left $width
  set tiles_low $height
  set tiles_high 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == 0} {
      set west_right [expr {max($west_right, [microns [$box xMax]])}]
    } else {
      set east_left [expr {min($east_left, [microns [$box xMin]])}]
    }
    set tiles_low [expr {min($tiles_low, [microns [$box yMin]])}]
    set tiles_high [expr {max($tiles_high, [microns [$box yMax]])}]
  }
  switch $name {
    south { return [list 0 0 $width [expr {$tiles_low - $tile_halo}]] }
    north { return [list 0 [expr {$tiles_high + $tile_halo}] $width $height] }
    spine { return [list [expr {$west_right + $tile_halo}] $tiles_low [expr {$east_left - $tile_halo}] $tiles_high] }
  }
  fail "no spare region $name"
}

# Centres of a cols x rows grid in each box {x_low y_low x_high y_high}, in um
proc spare_points {boxes} {
  set points {}
  foreach item $boxes {
    lassign $item box cols rows
    lassign $box x_low y_low x_high y_high
    set dx [expr {($x_high - $x_low) / $cols}]
    set dy [expr {($y_high - $y_low) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set col 0} {$col < $cols} {incr col} {
        lappend points [list [expr {$x_low + ($col + 0.5) * $dx}] [expr {$y_low + ($row + 0.5) * $dy}]]
      }
    }
  }
  return $points
}

# Move the points in a box that lie within clearance of a cut
# The cut is vertical at x, or horizontal at that position when the axis is y.
proc spare_clear_of_cut {points box x clearance {axis x}} {
  lassign $box x_low y_low x_high y_high
  set moved {}
  foreach point $points {
    lassign $point px py
    if {$px >= $x_low && $px <= $x_high && $py >= $y_low && $py <= $y_high} {
      if {$axis eq "x" && abs($px - $x) < $clearance} {
        set px [expr {$px < $x ? $x - $clearance : $x + $clearance}]
      } elseif {$axis eq "y" && abs($py - $x) < $clearance} {
        set py [expr {$py < $x ? $x - $clearance : $x + $clearance}]
      }
    }
    lappend moved [list $px $py]
  }
  return $moved
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc spare_inst {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no spare cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Net on a pin of the scan flop nearest to a point
# For the clock, only flops whose clock no gate drives count: a spare flop
# runs on its region's free clock. For the scan enable, the nearest flop's
# leaf of the enable's buffer tree.
proc spare_nearest_net {x y flops pin {ungated 0}} {
  set best ""
  set best_distance 0
  foreach flop $flops {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$ungated && $gated} {
      continue
    }
    lassign [inst_center $flop] fx fy
    set distance [expr {abs($fx - [dbu $x]) + abs($fy - [dbu $y])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no net on $pin for the spare flop at $x $y"
  }
  return $best
}

# Put a group at each point; return the spare flops
proc insert_spares {points gates tie_cell flop_cell} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set spare_flops {}
  set untouchable {}
  set group 0
  foreach point $points {
    lassign $point x y
    set prefix spare_g$group

    # Tie cell and the net that holds the group's inputs low
    set tie [spare_inst ${prefix}_tie $tie_cell $x $y]
    set low [spare_net ${prefix}_low]
    [$tie findITerm L] connect $low
    lappend untouchable $tie

    foreach gate $gates {
      lassign $gate kind master
      set inst [spare_inst ${prefix}_$kind $master $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend untouchable $inst
    }

    set flop [spare_inst ${prefix}_flop $flop_cell $x $y]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect [spare_nearest_net $x $y $flops SE]
    [$flop findITerm CLK] connect [spare_nearest_net $x $y $flops CLK 1]
    lappend spare_flops $flop
    incr group
  }
  foreach inst $untouchable {
    set_dont_touch [get_cells [$inst getName]]
  }
  for {set index 0} {$index < $group} {incr index} {
    set_dont_touch [get_nets spare_g${index}_low]
  }
  return $spare_flops
}

proc spare_insts {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Hold every spare where the first legalization put it
proc fix_spares {} {
  set spares [spare_insts]
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
  return [llength $spares]
}
