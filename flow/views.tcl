# Abstract and timing views of a level

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/checks.tcl
read_settings view_settings

set view $::env(VIEW)
set constraints_dir [file join [file dirname $flow_dir] constraints]
set corner [expr {$view in {SS TT FF} ? $view : "SS"}]
read_kit $corner
if {$level eq "vis_cluster"} {
  read_tile_views $corner
}
read_checkpoint final
set block [ord::get_db_block]
set die [$block getDieArea]

# Netlist without fill and taps, and the abstract
if {$view eq "abstract"} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $build_dir/$level.v
  puts "views: wrote $build_dir/$level.v"

  # Block each layer that the level routes on, over the whole die
  foreach layer $abstract_layers {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef

  # Open the pin layer in a band along the pin edge
  # The upper level's wires come straight down onto the pins there, which an
  # obstruction over the whole die would cover. The obstruction stops short
  # of the north edge, or of the east edge where the pins lie there.
  if {[info exists abstract_pin_band]} {
    set file [open $build_dir/$level.lef]
    set lines [split [read $file] \n]
    close $file
    set east [expr {[info exists pin_edge] && $pin_edge eq "east"}]
    set obstruction_end [format %.3f [expr {[microns [expr {$east ? [$die xMax] : [$die yMax]}]] - $abstract_pin_band}]]
    set layer ""
    set opened 0
    set file [open $build_dir/$level.lef w]
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set layer OBS
      }
      if {$layer ne ""} {
        regexp {^\s*LAYER (\S+) ;} $line -> layer
      }
      if {$layer eq $pin_layer && !$east && [regexp {^(\s*RECT\s+\S+\s+\S+\s+\S+\s+)\S+( ;.*)$} $line -> head tail]} {
        set line "$head$obstruction_end$tail"
        incr opened
      }
      if {$layer eq $pin_layer && $east && [regexp {^(\s*RECT\s+\S+\s+\S+\s+)\S+(\s+\S+ ;.*)$} $line -> head tail]} {
        set line "$head$obstruction_end$tail"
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
  }
  puts "views: wrote $build_dir/$level.lef"
  exit 0
}

# Time the routed level with its extracted wires and its built tree
read_spef $build_dir/final.spef

# Write a mode's constraints as timed on the routed layout
# Every port budget then names the register that the helper took as the mean
# clock arrival, so the file stands without the helper.
if {$view in {func shift}} {
  set ::clock_tree_built 1
  read_constraints $constraints_dir/$level.$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc $build_dir/$level.$view.sdc
  puts "views: wrote $build_dir/$level.$view.sdc"
  exit 0
}

# Drop the driving cells, whose delay would enter every arc of the view
set source [open $constraints_dir/$level.func.sdc]
set constraints [open $build_dir/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Time the inputs of a gate that share one net one by one
# The router's timer counts such inputs as switching together unless told
# otherwise, a few ps a gate that neither sign-off nor the flat timing counts.
# Synthesis gives both levels thousands of such gates (one net on two or
# three inputs of an AO32, OA331 or OA332, and on the clock mux), so a view
# timed that way reads every arc through them later than sign-off does.
if {![info exists ::env(PNR_HOOKS)] || ![file exists $::env(PNR_HOOKS)]} {
  fail "the timing view needs the router hooks in PNR_HOOKS"
}
source $::env(PNR_HOOKS)
time_inputs_one_by_one

# Write the timing view of the functional mode at this corner alone
# Its setup and hold arcs carry the constraints' derates and its delay arcs do
# not, so the upper level must derate the cell as it derates its own cells.
set ::clock_tree_built 1
read_constraints $build_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
set liberty $build_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty

# Add the level's margin to every setup, hold, recovery and removal arc
# The view settings give it where the view's port arcs can read less than
# sign-off's graph-based timing (see there). Every value of those arcs' tables
# grows by the margin, and the level's other arcs stay as written.
if {[info exists view_arc_margin]} {
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set kind ""
  set depth 0
  set timing_depth -1
  set table 0
  set arcs 0
  set values 0
  set edited {}
  foreach line $lines {
    # A timing group's kind holds until the group's closing brace
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set kind ""
      set timing_depth $depth
    } elseif {$timing_depth >= 0 && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set kind [expr {[regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type] ? "check" : ""}]
      if {$kind eq "check"} {
        incr arcs
      }
    }
    if {[regexp {^\s*values\(} $line]} {
      set table 1
    }
    if {$kind eq "check" && $table} {
      # A line of a constraint table: numbers between quotes, commas between them
      set parts [split $line \"]
      if {[llength $parts] % 2 == 0} {
        fail "unread table line in $liberty: $line"
      }
      for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set numbers {}
        foreach number [split [lindex $parts $index] ,] {
          if {![string is double -strict $number]} {
            fail "unread value $number in $liberty: $line"
          }
          lappend numbers [format %.2f [expr {$number + $view_arc_margin}]]
          incr values
        }
        lset parts $index [join $numbers ,]
      }
      set line [join $parts \"]
    }
    if {$table && [regexp {\);\s*$} $line]} {
      set table 0
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set kind ""
      set timing_depth -1
    }
    lappend edited $line
  }
  if {$arcs == 0 || $values == 0} {
    fail "no setup or hold arc in $liberty to add the margin to"
  }
  set file [open $liberty w]
  puts -nonewline $file [join $edited \n]
  close $file
  puts "views: added $view_arc_margin ps to $values values of $arcs setup, hold, recovery and removal arcs"
}
puts "views: wrote $liberty from the routed $level"
