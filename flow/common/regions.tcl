# Placement regions by instance name

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Give a group the logic that only its own cells drive
# Synthesis keeps the names of registers alone, so gates are found by
# connectivity. Wide nets (clock, reset, scan enable) are skipped.
proc assign_by_connectivity {owners wide_net} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $owners $inst] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set found {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > $wide_net} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [dict exists $owners [$driver getInst]]} {
            lappend found [dict get $owners [$driver getInst]]
          }
        }
      }
      set found [lsort -unique $found]
      if {[llength $found] == 1} {
        dict set owners $inst [lindex $found 0]
        set changed 1
      }
    }
  }
  return $owners
}

# Cell area with scan flops in place, in um2
proc scan_area {inst} {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum the area of each group, and of the cells in none under the key "rest"
proc group_areas {owners} {
  set areas [dict create rest 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ne "CORE" && $type ne "CORE_TIEHIGH" && $type ne "CORE_TIELOW"} {
      continue
    }
    set group [expr {[dict exists $owners $inst] ? [dict get $owners $inst] : "rest"}]
    if {![dict exists $areas $group]} {
      dict set areas $group 0.0
    }
    dict set areas $group [expr {[dict get $areas $group] + [scan_area $inst]}]
  }
  return $areas
}

# Fence a group's cells in a box; other cells may enter it
proc fence {name owners group box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x_low y_low x_high y_high
  odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
  set members [odb::dbGroup_create $region $name]
  set count 0
  dict for {inst owner} $owners {
    if {$owner eq $group} {
      $members addInst $inst
      incr count
    }
  }
  return $count
}

# Add cells of no group to the region they stand in
# Port and repair buffers join no group, and the legalizer would otherwise
# move them out of every region.
proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr adopted
        }
      }
    }
  }
  return $adopted
}

# Most signal nets across one cut between two positions
# Cuts are vertical lines at x positions, or horizontal ones at y positions
# when the axis is y.
proc most_nets_across {x_low x_high step {axis x}} {
  set cuts {}
  for {set x [expr {$x_low + $step}]} {$x < $x_high} {set x [expr {$x + $step}]} {
    lappend cuts $x
    set count($x) 0
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs [expr {$axis eq "x" ? $x : $y}]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend xs [expr {$axis eq "x" ? [[$bterm getBBox] xMin] : [[$bterm getBBox] yMin]}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set low [microns [tcl::mathfunc::min {*}$xs]]
    set high [microns [tcl::mathfunc::max {*}$xs]]
    foreach x $cuts {
      if {$low < $x && $high > $x} {
        incr count($x)
      }
    }
  }
  set most 0
  set where 0
  foreach x $cuts {
    if {$count($x) > $most} {
      set most $count($x)
      set where $x
    }
  }
  return [list $most $where]
}

# Move the tree builder's buffers back among their loads
# The tree builder legalizes its buffers as cells of no group, so a leaf
# buffer whose loads stand in a lane's region is pushed out of every region,
# up to 57 um away into the issue strip. Each buffer named by the pattern goes
# to the centre of its loads' bounding box, joins the region that it then
# stands in, and is legalized there with the rest.
proc place_buffers_among_loads {pattern} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  set adopted [adopt_into_regions]
  return [list $moved $adopted]
}
