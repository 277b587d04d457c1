# Floorplan and scan targets of a placed or routed level

set level $::env(LEVEL)
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "row"}]
set layout [expr {$variant eq "row" ? $level : "$level-$variant"}]
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR)
  : [file join [file dirname $build_dir] [expr {$variant eq "row" ? "vis_tile" : "vis_tile-$variant"}]]}]

# Targets of the specification
set tile_utilization 52.0
set utilization_tolerance 3.0
set chain_limit_target 350
set chain_balance_target 0.10
set channel_limit 10.0
set track_grid 0.192
set outline_target [dict create vis_tile {71.712 71.820} vis_cluster {319.680 177.660} \
  vis_tile-column {71.712 71.820} vis_cluster-column {178.416 319.680}]
set top_layer [dict create vis_tile M6 vis_cluster M7]
set tile_pin_side [dict create row north column east]

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok $message"
}

# Read the flow's settings, and any file named by SETTINGS after them
source flow/$level/settings.tcl
if {$variant ne "row"} {
  source flow/$level/$variant.tcl
}
if {[info exists ::env(SETTINGS)]} {
  puts "check_floorplan: settings from $::env(SETTINGS)"
  source $::env(SETTINGS)
}

# Read the placed level, or the stage that STAGE names
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set files [list $build_dir/$stage.def $build_dir/chains.rpt]
if {$stage ne "placed"} {
  lappend files $build_dir/placed.def
}
foreach file $files {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL no $file"
    exit 1
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "vis_cluster"} {
  read_lef $tile_dir/vis_tile.lef
}
read_def $build_dir/$stage.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $layout at $stage, die [expr {[$die dx] / double($unit)}] x [expr {[$die dy] / double($unit)}] um"

proc um {value} {
  global unit
  return [expr {$value / double($unit)}]
}

# Outline: a later stage keeps the die of the placed level
if {$stage ne "placed"} {
  set placed_def [open $build_dir/placed.def]
  set def_unit ""
  set placed_die ""
  while {[gets $placed_def line] >= 0} {
    regexp {^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $line -> def_unit
    if {[regexp {^DIEAREA\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
      set placed_die [list $x0 $y0 $x1 $y1]
      break
    }
  }
  close $placed_def
  if {$def_unit eq "" || $placed_die eq ""} {
    puts "check_floorplan: FAIL no UNITS and DIEAREA read in $build_dir/placed.def"
    exit 1
  }
  set placed_um [lmap value $placed_die {expr {$value / double($def_unit)}}]
  set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
  if {[tcl::mathfunc::max {*}[lmap a $placed_um b $die_um {expr {abs($a - $b)}}]] > 0.001} {
    fail "outline: the $stage die $die_um differs from the placed one $placed_um"
  } else {
    pass "outline: the $stage die is the placed one"
  }
}

# Outline: the specification's, at every stage, and in the flow's settings
lassign [dict get $outline_target $layout] target_width target_height
set measured_width [um [$die dx]]
set measured_height [um [$die dy]]
if {abs($measured_width - $target_width) > 0.0005 || abs($measured_height - $target_height) > 0.0005
    || [$die xMin] != 0 || [$die yMin] != 0} {
  fail [format "outline: die %.3f x %.3f um, not the %.3f x %.3f um of the specification" \
    $measured_width $measured_height $target_width $target_height]
} else {
  pass [format "outline: die %.3f x %.3f um, the specification's" $measured_width $measured_height]
}
if {abs($die_width - $target_width) > 0.0005 || abs($die_height - $target_height) > 0.0005} {
  fail [format "outline: the flow's settings give %.3f x %.3f um" $die_width $die_height]
}

# Routing layers: settings and every signal pin
set limit [$tech findLayer [dict get $top_layer $level]]
set highest [$tech findLayer [lindex [split $signal_layers -] 1]]
if {[$highest getRoutingLevel] > [$limit getRoutingLevel]} {
  fail "routing layers: the flow routes signals up to [$highest getName], above [$limit getName]"
} else {
  pass "routing layers: signals up to [$highest getName]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
        fail "routing layers: pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set high ""
  $paths begin [$net getWire]
  while {$high eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set layer [$segment cget -layer]
      if {![[$segment cget -shape] isVia] && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
        set high [$layer getName]
        break
      }
    }
  }
  if {$high ne ""} {
    fail "routing layers: net [$net getName] has wire on $high"
  }
}
if {$stage ne "placed" && $routed == 0} {
  fail "routing layers: no signal net of the $stage stage has wires"
} elseif {$routed > 0} {
  pass "routing layers: $routed routed signal nets, none above [$limit getName]"
}

# Edge of each signal pin
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Utilization of the core by cells and taps
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

if {$level eq "vis_tile"} {
  set measured [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  # The tree and the repair add cells after placement, so a later stage is
  # held to the placed outline and its utilization is only reported.
  if {$stage ne "placed"} {
    pass [format "utilization: %.1f%% of the core at %s, on the outline sized for %.1f%%" $measured $stage $tile_utilization]
  } elseif {abs($measured - $tile_utilization) > $utilization_tolerance} {
    fail [format "utilization: %.1f%%, not within %.1f points of %.1f%%" $measured $utilization_tolerance $tile_utilization]
  } else {
    pass [format "utilization: %.1f%% of the core (target %.1f%%)" $measured $tile_utilization]
  }
  if {abs(100.0 * $utilization - $tile_utilization) > 0.01} {
    fail "utilization: the flow sizes the outline for [expr {100.0 * $utilization}]%"
  }

  # Pins: every signal pin on the variant's edge
  set side [dict get $tile_pin_side $variant]
  set off_edge 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [pin_edge $bterm] ne $side} {
      fail "pin sides: [$bterm getName] is on the [pin_edge $bterm] edge"
      incr off_edge
    }
  }
  if {$off_edge == 0} {
    pass "pin sides: every signal pin on the $side edge"
  }

  # Keep-outs: each lane's cells inside its column
  set strays 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
            && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr strays
      }
    }
  }
  if {[llength [$block getGroups]] == 0} {
    fail "keep-outs: the tile has no lane columns"
  } elseif {$strays > 0} {
    fail "keep-outs: $strays lane cells lie outside their column"
  } else {
    pass "keep-outs: [llength [$block getGroups]] lane columns hold their cells"
  }
}

if {$level eq "vis_cluster"} {
  set height [$die dy]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles $inst
    }
  }

  # Tile orientation: pins of both rows, or both columns, face the spine
  set width [$die dx]
  foreach tile $tiles {
    set box [$tile getBBox]
    if {$variant eq "column"} {
      set want [expr {([$box xMin] + [$box xMax]) / 2 < $width / 2 ? "R0" : "MY"}]
    } else {
      set want [expr {([$box yMin] + [$box yMax]) / 2 < $height / 2 ? "R0" : "MX"}]
    }
    if {[$tile getOrient] ne $want} {
      fail "orientation: [$tile getName] is [$tile getOrient], its [expr {$variant eq "column" ? "column" : "row"}] needs $want"
    }
    if {[$tile getPlacementStatus] ne "FIRM"} {
      fail "orientation: [$tile getName] is [$tile getPlacementStatus], not fixed"
    }
  }
  if {$variant eq "column"} {
    pass "orientation: [llength $tiles] tiles checked, R0 west of the spine and MY east of it"
  } else {
    pass "orientation: [llength $tiles] tiles checked, R0 below the spine and MX above"
  }

  # Tile places: columns, channels and spine as the settings plan them
  set columns [expr {[llength $tiles] / 2}]
  set tile_width [um [[[lindex $tiles 0] getMaster] getWidth]]
  set tile_height [um [[[lindex $tiles 0] getMaster] getHeight]]
  if {$variant eq "column"} {
    set planned_width [expr {2 * $tile_width + $spine_width}]
    set planned_height [expr {$south_height + $columns * $tile_height + ($columns - 1) * $channel_width + $north_height}]
  } else {
    set planned_width [expr {$west_width + $columns * $tile_width + ($columns - 1) * $channel_width + $east_width}]
    set planned_height [expr {2 * $tile_height + $spine_height}]
  }
  if {abs($planned_width - $target_width) > 0.0005 || abs($planned_height - $target_height) > 0.0005} {
    fail [format "tile places: columns, tiles, channels and spine of the settings make %.3f x %.3f um" \
      $planned_width $planned_height]
  }
  set misplaced 0
  foreach tile $tiles {
    if {![regexp {\[([0-9]+)\]} [string map {\\ {}} [$tile getName]] -> index]} {
      fail "tile places: no index in [$tile getName]"
      incr misplaced
      continue
    }
    set column [expr {$index % $columns}]
    if {$variant eq "column"} {
      set x [expr {$index < $columns ? 0.0 : $tile_width + $spine_width}]
      set y [expr {$south_height + $column * ($tile_height + $channel_width)}]
    } else {
      set x [expr {$west_width + $column * ($tile_width + $channel_width)}]
      set y [expr {$index < $columns ? 0.0 : $tile_height + $spine_height}]
    }
    set box [$tile getBBox]
    if {abs([um [$box xMin]] - $x) > 0.0005 || abs([um [$box yMin]] - $y) > 0.0005} {
      fail [format "tile places: %s at %.3f %.3f, the plan puts it at %.3f %.3f" [$tile getName] \
        [um [$box xMin]] [um [$box yMin]] $x $y]
      incr misplaced
    }
  }
  if {$misplaced == 0 && $variant eq "column"} {
    pass [format "tile places: %d tiles where the plan puts them (south row %.3f, channels %.3f, spine %.3f, north row %.3f um)" \
      [llength $tiles] $south_height $channel_width $spine_width $north_height]
  } elseif {$misplaced == 0} {
    pass [format "tile places: %d tiles where the plan puts them (west column %.3f, channels %.3f, spine %.3f, east column %.3f um)" \
      [llength $tiles] $west_width $channel_width $spine_height $east_width]
  }

  # Track grid: stacked tiles keep their east-edge pins on the top's M4 and M6 tracks
  if {$variant eq "column"} {
    set track_step [expr {round($track_grid * $unit)}]
    set first [lindex [lsort -integer [lmap tile $tiles {expr {[[$tile getBBox] yMin]}}]] 0]
    set off_grid 0
    foreach tile $tiles {
      if {([[$tile getBBox] yMin] - $first) % $track_step != 0} {
        fail [format "track grid: %s stands %.3f um above tile 0, not a multiple of %.3f um" [$tile getName] \
          [um [expr {[[$tile getBBox] yMin] - $first}]] $track_grid]
        incr off_grid
      }
    }
    if {$off_grid == 0} {
      pass [format "track grid: every tile origin a multiple of %.3f um above tile 0" $track_grid]
    }
  }

  # Channels between neighbouring tiles of a row, or of a column
  set side [expr {$variant eq "column" ? "north" : "east"}]
  set widest 0.0
  foreach tile $tiles {
    set box [$tile getBBox]
    set nearest ""
    foreach other $tiles {
      set other_box [$other getBBox]
      if {$variant eq "column" && [$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMin]} {
        set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
      } elseif {$variant ne "column" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMin]} {
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      } else {
        continue
      }
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest ne ""} {
      set widest [expr {max($widest, $nearest)}]
      if {$nearest > $channel_limit} {
        fail [format "channels: %.3f um %s of %s, over %.1f" $nearest $side [$tile getName] $channel_limit]
      }
      if {$nearest < 2 * $tile_halo - 0.0005} {
        fail [format "channels: %.3f um %s of %s, under the two tiles' halos of %.2f um" $nearest $side [$tile getName] $tile_halo]
      }
    }
  }
  pass [format "channels: widest %.3f um (limit %.1f, at least two halos of %.2f)" $widest $channel_limit $tile_halo]

  # Keep-outs: no cell over a tile, its halo or a channel
  set intruders 0
  set halo [expr {round($tile_halo * $unit)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach tile $tiles {
      set tile_box [$tile getBBox]
      if {[$box xMax] > [$tile_box xMin] - $halo && [$box xMin] < [$tile_box xMax] + $halo
          && [$box yMax] > [$tile_box yMin] - $halo && [$box yMin] < [$tile_box yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  if {$intruders > 0} {
    fail "keep-outs: $intruders cells within [format %.2f $tile_halo] um of a tile"
  } else {
    pass "keep-outs: no cell within [format %.2f $tile_halo] um of a tile"
  }

  # Pins on their edges
  # Follow a port through buffers to the tile behind it, if any
  # Hold repair strings eight or more buffers on some scan ends, so the walk
  # goes up to 64 deep.
  proc tile_behind {bterm} {
    set net [$bterm getNet]
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return $inst
        }
        # Follow buffers, the hold cells among them
        set buffer [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        if {$buffer && $inward && [$iterm isInputSignal]} {
          set next [[$inst findITerm Y] getNet]
        } elseif {$buffer && !$inward && [$iterm isOutputSignal]} {
          set next [[$inst findITerm A] getNet]
        }
      }
      set net $next
    }
    return ""
  }
  set link_side [expr {$variant eq "column" ? "south" : "west"}]
  set memory_side [expr {$variant eq "column" ? "north" : "east"}]
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set want ""
    if {[regexp {^(cmd|rsp)[0-9]_} $name]} {
      set want $link_side
    } elseif {[regexp {^mem_} $name]} {
      set want $memory_side
    } elseif {$name in {clk scan_clk}} {
      if {!($edge eq "west" && [$box yMin] < 10 * $unit) && !($edge eq "south" && [$box xMin] < 10 * $unit)} {
        fail "pin sides: $name is not at the southwest corner"
        incr misplaced
      }
      continue
    } elseif {$name in {rst_n test_mode scan_en}} {
      set want $link_side
      if {$variant ne "column" && [$box yMin] > $height / 4} {
        fail "pin sides: $name is not at the south end of the west edge"
        incr misplaced
      }
      if {$variant eq "column" && [$box xMin] > $width / 4} {
        fail "pin sides: $name is not at the west end of the south edge"
        incr misplaced
      }
    } elseif {[regexp {^scan_(in|out)} $name]} {
      set tile [tile_behind $bterm]
      if {$tile eq ""} {
        set want $link_side
      } elseif {$variant eq "column"} {
        set want [expr {[[$tile getBBox] yMin] < $height / 2 ? "south" : "north"}]
        set tile_box [$tile getBBox]
        if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]} {
          fail "pin sides: $name is not over its tile's column"
          incr misplaced
        }
      } else {
        set want [expr {[$tile getOrient] eq "R0" ? "south" : "north"}]
        set tile_box [$tile getBBox]
        if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]} {
          fail "pin sides: $name is not over its tile's column"
          incr misplaced
        }
      }
    }
    if {$want ne "" && $edge ne $want} {
      fail "pin sides: $name is on the $edge edge, not the $want"
      incr misplaced
    }
  }
  if {$misplaced == 0} {
    pass "pin sides: links $link_side, memory $memory_side, clocks at the southwest corner, chain ends over their tiles or $link_side"
  }
}

# Chains: length and balance over the level, the cluster with its tiles
set chain_files [list $build_dir/chains.rpt]
if {$level eq "vis_cluster"} {
  lappend chain_files $tile_dir/chains.rpt
}
set lengths {}
foreach file $chain_files {
  if {![file exists $file]} {
    fail "chains: no $file"
    continue
  }
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^scan_in\S+ scan_out\S+ ([0-9]+)$} $line -> length]} {
      lappend lengths $length
    } elseif {[string trim $line] ne ""} {
      fail "chains: unread line '$line' in $file"
    }
  }
  close $report
}
if {$chain_limit > $chain_limit_target || $chain_balance > $chain_balance_target} {
  fail "chains: the flow allows $chain_limit flops and a spread of $chain_balance"
}
if {[llength $lengths] == 0} {
  fail "chains: none reported"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {double($longest - $shortest) / $longest}]
  if {$longest > $chain_limit_target} {
    fail "chains: the longest holds $longest flops, over $chain_limit_target"
  }
  if {$spread > $chain_balance_target} {
    fail [format "chains: %d to %d flops, %.1f%% apart, over %.0f%%" $shortest $longest [expr {100 * $spread}] [expr {100 * $chain_balance_target}]]
  }
  if {$longest <= $chain_limit_target && $spread <= $chain_balance_target} {
    pass [format "chains: %d chains of %d to %d flops, %.1f%% apart" [llength $lengths] $shortest $longest [expr {100 * $spread}]]
  }
}

if {$failures > 0} {
  puts "check_floorplan: $layout FAILED, $failures faults"
  exit 1
}
puts "check_floorplan: $layout PASSED"
