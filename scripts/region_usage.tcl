# Cluster cells by floorplan region

foreach name {DEF TILE_LEF PLATFORM_DIR OUT} {
  if {![info exists ::env($name)]} {
    puts "region_usage: FAIL no $name given"
    exit 1
  }
}
set def_file $::env(DEF)
set out_file $::env(OUT)

# Read the kit, the tile abstract and the layout
set lef_files [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lef_files $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lef_files $::env(TILE_LEF)
foreach file [concat $lef_files [list $def_file]] {
  if {![file exists $file]} {
    puts "region_usage: FAIL no $file"
    exit 1
  }
}
foreach file $lef_files {
  read_lef $file
}
read_def $def_file
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Convert database units to microns
proc um {value} {
  global unit
  return [expr {$value / double($unit)}]
}

# Read a count, or its default when nothing was counted
proc lookup {values key {default 0}} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

# Area of a box in um2
proc area {box} {
  lassign $box x_low y_low x_high y_high
  return [expr {[um [expr {$x_high - $x_low}]] * [um [expr {$y_high - $y_low}]]}]
}

# Find the tile columns and rows
set columns {}
set rows {}
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    dict set rows [$box yMin] [$box yMax]
    incr tiles
  }
}
if {$tiles != 8 || [dict size $rows] != 2 || [dict size $columns] != 4} {
  puts "region_usage: FAIL $tiles tiles in [dict size $rows] rows and [dict size $columns] columns, not 8 in 2 rows of 4"
  exit 1
}
set columns [lsort -integer -stride 2 $columns]
set rows [lsort -integer -stride 2 $rows]
set spine_low [lindex $rows 1]
set spine_high [lindex $rows 2]
set west_edge [lindex $columns 0]
set east_edge [lindex $columns end]
puts [format "region_usage: %s, tiles %.3f to %.3f um, spine %.3f to %.3f um" \
  [$block getName] [um $west_edge] [um $east_edge] [um $spine_low] [um $spine_high]]

# Lay out the regions as boxes
# A channel holds the gap beside the tiles of both rows, and its crossing
# is the same gap within the spine band, so that the regions do not overlap.
set regions [dict create west [list [list [$die xMin] [$die yMin] $west_edge [$die yMax]]]]
set centres {}
foreach {left right} $columns {
  dict lappend regions spine [list $left $spine_low $right $spine_high]
}
for {set gap 1} {$gap < [dict size $columns]} {incr gap} {
  set left [lindex $columns [expr {2 * $gap - 1}]]
  set right [lindex $columns [expr {2 * $gap}]]
  dict set regions channel$gap [list [list $left [$die yMin] $right $spine_low] [list $left $spine_high $right [$die yMax]]]
  dict set regions crossing$gap [list [list $left $spine_low $right $spine_high]]
  dict set centres channel$gap [expr {($left + $right) / 2}]
}
dict set regions east [list [list $east_edge [$die yMin] [$die xMax] [$die yMax]]]

# Name the region that holds a point
proc region_of {x y} {
  global regions
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        return $name
      }
    }
  }
  return other
}

# Measure each region and the rows inside it
set region_area [dict create]
set row_area [dict create]
set die_area [area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set rest $die_area
dict for {name boxes} $regions {
  set total 0.0
  set placeable 0.0
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set total [expr {$total + [area $box]}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set width [expr {min($x_high, [$row_box xMax]) - max($x_low, [$row_box xMin])}]
      set height [expr {min($y_high, [$row_box yMax]) - max($y_low, [$row_box yMin])}]
      if {$width > 0 && $height > 0} {
        set placeable [expr {$placeable + [area [list 0 0 $width $height]]}]
      }
    }
  }
  dict set region_area $name $total
  dict set row_area $name $placeable
  set rest [expr {$rest - $total}]
}
dict set region_area other $rest
dict set row_area other 0.0
set names [dict keys $region_area]

# Sort every standard cell by region, kind and unit
# Fill, decap and tap cells are left out by their LEF class.
set kinds {flop lockup clock_gate clock_buffer hold buffer logic tie}
set units {hart_issue[0] hart_issue[1] hart_issue[2] hart_issue[3] u_config u_arbiter u_result
  u_reset_sync u_clock_mux u_spine u_load u_store unnamed}
set unit_pattern {^(hart_issue\[[0-9]+\]|u_config|u_arbiter|u_result|u_reset_sync|u_clock_mux|u_spine|u_load|u_store)\.}
set excluded [dict create]
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr excluded $master_name
    continue
  }
  switch -regexp -- $master_name {
    {^(DFF|SDF|ASYNC_DFF)} { set kind flop }
    {^(DHL|DLL)} { set kind lockup }
    {^ICG} { set kind clock_gate }
    {^TIE} { set kind tie }
    {^HB} { set kind hold }
    {^(BUF|INV)} {
      set kind buffer
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set kind clock_buffer
        }
      }
    }
    default { set kind logic }
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set owner unnamed
  regexp $unit_pattern [string map {\\ {}} [$inst getName]] -> owner
  set cell_area [area [list 0 0 [$master getWidth] [$master getHeight]]]
  foreach key [list "$region all" "$region $kind" "unit $owner $region" "unit $owner all"] {
    dict incr counts $key
    dict set areas $key [expr {[lookup $areas $key 0.0] + $cell_area}]
  }
  if {$kind eq "flop"} {
    dict incr counts "register $owner $region"
    dict incr counts "register $owner all"
  }
}
if {[dict size $counts] == 0} {
  puts "region_usage: FAIL no standard cells in $def_file"
  exit 1
}

# Count the nets across each channel within the spine band
# A net counts by its pins when it has pins in the band on both sides of
# the channel's centre line, and by its wires when a routed segment crosses
# that line inside the band.
set crossings [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sides {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    if {[$box yMax] >= $spine_low && [$box yMin] <= $spine_high} {
      lappend sides [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set wired {}
  if {[$net getWire] ne "NULL"} {
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia] || [$shape yMax] <= $spine_low || [$shape yMin] >= $spine_high} {
          continue
        }
        dict for {name centre} $centres {
          if {[$shape xMin] < $centre && [$shape xMax] > $centre} {
            dict set wired $name [[$segment cget -layer] getName] 1
          }
        }
      }
    }
  }
  dict for {name centre} $centres {
    if {[llength $sides] > 0 && [tcl::mathfunc::min {*}$sides] < $centre && [tcl::mathfunc::max {*}$sides] > $centre} {
      dict incr crossings "$name pins"
    }
    if {[dict exists $wired $name]} {
      dict incr crossings "$name wires"
      foreach layer [dict keys [dict get $wired $name]] {
        dict incr crossings "$name $layer"
      }
    }
  }
}

# Count the signal pins on each edge by layer
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      dict incr edge_pins "$edge [[$box getTechLayer] getName]"
      dict incr edge_pins "$edge all"
    }
  }
}

# Write a titled table, one line per row
proc table {channel title columns rows} {
  puts $channel "\n$title\n"
  puts $channel [format "%-14s" ""][join [lmap column $columns {format "%13s" $column}] ""]
  foreach row $rows {
    puts $channel [format "%-14s" [lindex $row 0]][join [lmap value [lrange $row 1 end] {format "%13s" $value}] ""]
  }
}

# Write the tables
set out [open $out_file w]
puts $out "Region usage of [$block getName] in $def_file, written by scripts/region_usage.tcl"
puts $out [format "Die %.3f x %.3f um, tile columns %.3f to %.3f um, spine band %.3f to %.3f um" \
  [um [$die dx]] [um [$die dy]] [um $west_edge] [um $east_edge] [um $spine_low] [um $spine_high]]
puts $out "Excluded masters, of LEF class CORE SPACER or CORE WELLTAP: [join [lmap {master count} [lsort -stride 2 $excluded] {string cat "$master $count"}] {, }]"
puts $out "A cell belongs to the region that holds its centre. Utilization is the counted cell area over the region area, or over the area of its rows."

# Report area and utilization of each region
set lines {}
foreach name $names {
  set cells [lookup $counts "$name all" 0]
  set used [lookup $areas "$name all" 0.0]
  set total [dict get $region_area $name]
  set placeable [dict get $row_area $name]
  lappend lines [list $name [format %.1f $total] [format %.1f $placeable] $cells [format %.1f $used] \
    [expr {$total > 0 ? [format %.1f%% [expr {100 * $used / $total}]] : "-"}] \
    [expr {$placeable > 0 ? [format %.1f%% [expr {100 * $used / $placeable}]] : "-"}]]
  puts [format "region_usage: %-10s %6d cells, %9.1f of %9.1f um2, %s of the region, %s of its rows" \
    $name $cells $used $total {*}[lrange [lindex $lines end] 5 6]]
}
table $out "Regions (um2)" {area rows cells cell_area util row_util} $lines

# Break the cells down by kind
set lines {}
foreach name $names {
  lappend lines [concat $name [lmap kind $kinds {lookup $counts "$name $kind" 0}]]
}
table $out "Cells by kind" $kinds $lines
set lines {}
foreach name $names {
  lappend lines [concat $name [lmap kind $kinds {format %.1f [lookup $areas "$name $kind" 0.0]}]]
}
table $out "Cell area by kind (um2)" $kinds $lines

# Place each unit's registers and cells
foreach {what title} {register "Registers of each unit by region" unit "Cells of each unit by region"} {
  set lines {}
  foreach owner $units {
    lappend lines [concat $owner [lmap name [concat $names all] {lookup $counts "$what $owner $name" 0}]]
  }
  table $out $title [concat $names all] $lines
}

# Report the channel crossings by layer
set layers [lsort -unique [lmap key [dict keys $crossings] {lindex $key 1}]]
set layers [lsearch -all -inline -not -regexp $layers {^(pins|wires)$}]
set lines {}
dict for {name centre} $centres {
  lappend lines [concat $name [format %.3f [um $centre]] [lmap column [concat pins wires $layers] {lookup $crossings "$name $column" 0}]]
  puts "region_usage: $name centre [format %.3f [um $centre]] um, [lookup $crossings "$name pins" 0] nets by pins, [lookup $crossings "$name wires" 0] by wires in the spine"
}
table $out "Signal nets across each channel's centre line in the spine band" [concat centre pins wires $layers] $lines

# Report the edge pins
set layers [lsort -unique [lmap key [dict keys $edge_pins] {lindex $key 1}]]
set lines {}
foreach edge {west east north south inside} {
  lappend lines [concat $edge [lmap layer $layers {lookup $edge_pins "$edge $layer" 0}]]
}
table $out "Top-level signal pins by edge and layer" $layers $lines

# Size the columns for their cells at 50% and 70%
set lines {}
set height [um [$die dy]]
foreach {name edge_low edge_high} [list west [$die xMin] $west_edge east $east_edge [$die xMax]] {
  set used [lookup $areas "$name all" 0.0]
  lappend lines [list $name [format %.3f [um [expr {$edge_high - $edge_low}]]] [format %.1f $used] \
    [format %.3f [expr {$used / 0.5 / $height}]] [format %.3f [expr {$used / 0.7 / $height}]]]
}
table $out [format "Column width to hold its cells over the die height of %.3f um" $height] {width cell_area at_50% at_70%} $lines
close $out
puts "region_usage: wrote $out_file"
