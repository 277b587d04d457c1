# Tile abstract and timing views

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/checks.tcl

set view $::env(VIEW)
set corner [expr {$view eq "abstract" ? "SS" : $view}]
read_kit $corner
read_checkpoint final
set block [ord::get_db_block]

if {$view eq "abstract"} {
  # Write the netlist without fill and taps, and the constraints as timed
  # The SDC is read against the routed tree, so every port budget names the
  # register that sign-off takes as the mean clock arrival.
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $build_dir/vis_tile.v
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $build_dir/vis_tile.sdc
  puts "views: wrote $build_dir/vis_tile.v and vis_tile.sdc"

  # Block every tile layer, so that the top routes over the tile on M7 alone
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/vis_tile.lef

  # Open the pin layer in a band along the north edge
  # The top's wires come straight down onto the pins there, which an
  # obstruction over the whole tile would cover.
  set file [open $build_dir/vis_tile.lef]
  set lines [split [read $file] \n]
  close $file
  set obstruction_top [format %.3f [expr {[microns [$die yMax]] - $pin_band}]]
  set layer ""
  set opened 0
  set file [open $build_dir/vis_tile.lef w]
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set layer OBS
    }
    if {$layer ne ""} {
      regexp {^\s*LAYER (\S+) ;} $line -> layer
    }
    if {$layer eq $pin_layer && [regexp {^(\s*RECT\s+\S+\s+\S+\s+\S+\s+)\S+( ;.*)$} $line -> head tail]} {
      set line "$head$obstruction_top$tail"
      incr opened
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set layer ""
    }
    puts $file $line
  }
  close $file
  if {$opened != 1} {
    fail "found $opened $pin_layer obstructions in the abstract, not one"
  }
  puts "views: wrote $build_dir/vis_tile.lef"
  exit 0
}

# Drop the driving cells, whose delay would enter every arc of the view
set source [open $::env(SDC_FILE)]
set constraints [open $build_dir/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Time the routed tile with its extracted wires and its built tree
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints $build_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name vis_tile_$corner -cell_name vis_tile $build_dir/vis_tile_$corner.lib
puts "views: wrote $build_dir/vis_tile_$corner.lib from the routed tile"
