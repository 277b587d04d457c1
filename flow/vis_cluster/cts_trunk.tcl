# Cluster clock trunk and taps

# Find the tiles and the clock net that reaches them, the test clock mux's output
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[([0-9]+)\]} [plain_name $inst] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set columns [expr {[llength $tiles] / 2}]
set root_net [[[lindex $tiles 0 1] findITerm clk] getNet]
set root_name [$root_net getName]
set mux ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
if {$mux eq ""} {
  fail "the tiles' clock net $root_name has no driver"
}

# Make the mux LVT, like every other cell on the clock path
set mux_master [[$mux getMaster] getName]
if {[regsub {_R$} $mux_master _L lvt_master]} {
  $mux swapMaster [[ord::get_db] findMaster $lvt_master]
}
lassign [$mux getLocation] mux_x mux_y
puts [format "trunk: root %s, driven by %s (%s) at %.1f %.1f um" $root_name [$mux getName] \
  [[$mux getMaster] getName] [microns $mux_x] [microns $mux_y]]

# Take the geometry from the placed tiles
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set west_width [microns [lindex [[lindex $tiles 0 1] getLocation] 0]]
set east_low [expr {[microns [lindex [[lindex $tiles [expr {$columns - 1}] 1] getLocation] 0]] + $tile_width}]
set spine_y [expr {$die_height / 2}]
set tap_x [dict create west [expr {$west_width / 2}] east [expr {($east_low + $die_width) / 2}]]
for {set column 0} {$column < $columns} {incr column} {
  lassign [[[lindex $tiles $column 1] findITerm clk] getAvgXY] found pin_x
  dict set tap_x column_$column [microns $pin_x]
}

# Sort the sinks into taps by place
# Each tile column has a tap for the two tiles' clk pins, one for its spine
# registers, which a tree of their own delays to the tiles' registers, and
# one for the clock gates that have trees below them, each of which is
# delayed on its own. Top registers and gates go to the west or east column
# or to the nearest tile column along the spine.
set groups [dict create]
foreach pin [get_pins -of_objects [get_nets $root_name] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x
  set x [microns $x]
  if {$x < $west_width} {
    set region west
  } elseif {$x >= $east_low} {
    set region east
  } else {
    set nearest 1e9
    for {set column 0} {$column < $columns} {incr column} {
      set distance [expr {abs($x - [dict get $tap_x column_$column])}]
      if {$distance < $nearest} {
        set nearest $distance
        set region $column
      }
    }
  }
  set gate [$inst findITerm GCLK]
  if {[[$inst getMaster] isBlock]} {
    regexp {\[([0-9]+)\]} [plain_name $inst] -> index
    set group tiles_[expr {$index % $columns}]
  } elseif {$gate ne "NULL" && [[$gate getNet] getName] in $gated_tree_nets} {
    set group gates_$region
  } elseif {[string is integer $region]} {
    set group spine_$region
  } else {
    set group $region
  }
  dict lappend groups $group $pin
}
dict set tap_x gates_west [dict get $tap_x west]
dict set tap_x gates_east [dict get $tap_x east]
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $groups tiles_$column]} {
    fail "the tiles of column $column are not on the clock net $root_name"
  }
  foreach kind {tiles spine gates} {
    dict set tap_x ${kind}_$column [dict get $tap_x column_$column]
  }
}

# Put a tap buffer at each station, driving its group
# A group without sinks of its own gets no tap. The east column's registers,
# for one, may all sit behind clock gates that are placed along the spine.
set order {}
foreach group [list west gates_west {*}[lsort -dictionary [dict keys $tap_x]] east gates_east] {
  if {[dict exists $groups $group] && $group ni $order} {
    lappend order $group
  }
}
set tree_nets {}
foreach group $order {
  set tap [insert_buffer -buffer_cell $tap_buffer -load_pins [dict get $groups $group] \
    -location [list [dict get $tap_x $group] $spine_y] -buffer_name clock_tap_$group -net_name clock_tap_$group]
  dict set taps $group $tap
  if {![string match tiles_* $group]} {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
  }
  puts "trunk: tap $group drives [llength [dict get $groups $group]] sinks"
}

# Input pin of a buffer
proc input_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == input"]
}

# Put a trunk buffer at a place, driving the given pins
proc trunk_buffer {name loads x y} {
  global trunk_buffer
  set station [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name clock_trunk_$name -net_name clock_trunk_$name]
  return [input_pin $station]
}

# Branch the spine part of the trunk in two, each half feeding two columns
# The halves are fed from the middle of the spine, so the four columns are
# reached at the same time and need no delay of their own. The east column
# hangs off the east half's end.
set half [expr {$columns / 2}]
set branches {}
foreach side {west east} first [list 0 $half] {
  set loads {}
  set xs {}
  for {set column $first} {$column < $first + $half} {incr column} {
    foreach group [list tiles_$column spine_$column gates_$column] {
      if {[dict exists $taps $group]} {
        lappend loads [input_pin [dict get $taps $group]]
      }
    }
    lappend xs [dict get $tap_x column_$column]
  }
  foreach group {east gates_east} {
    if {$side eq "east" && [dict exists $taps $group]} {
      lappend loads [input_pin [dict get $taps $group]]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lappend branches [trunk_buffer branch_$side $loads $x $spine_y]
  dict set tap_x branch_$side $x
}
set middle_x [expr {([dict get $tap_x branch_west] + [dict get $tap_x branch_east]) / 2}]
set west_x [dict get $tap_x west]
set hops [expr {int(ceil(($middle_x - $west_x) / $trunk_step)) - 1}]

# Return a branch from the middle to the west column's taps
# The west column is reached first on the way in, and its registers waited
# up to 390 ps at SS behind delay buffers for the spine's. Those speed up at
# FF more than the trunk does, and left the west column's port registers
# 72 ps late at FF. A branch back along the spine is built of the
# trunk's own stages, so it keeps step at every corner.
set returns {}
foreach group {west gates_west} {
  if {[dict exists $taps $group]} {
    lappend returns [input_pin [dict get $taps $group]]
  }
}
if {[llength $returns] > 0} {
  set back [trunk_buffer return_0 $returns $west_x $spine_y]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$west_x + $hop * ($middle_x - $west_x) / ($hops + 1)}]
    set back [trunk_buffer return_$hop [list $back] $x $spine_y]
  }
  lappend branches $back
}
set next [list [trunk_buffer middle $branches $middle_x $spine_y]]

# Run the trunk from the west column to the middle in steps of trunk_step
for {set hop $hops} {$hop > 0} {incr hop -1} {
  set x [expr {$west_x + $hop * ($middle_x - $west_x) / ($hops + 1)}]
  set next [list [trunk_buffer spine_$hop $next $x $spine_y]]
}
set next [list [trunk_buffer west $next $west_x $spine_y]]

# Run the trunk north from the mux to the spine, in steps of trunk_step
set hops [expr {int(ceil(($spine_y - [microns $mux_y]) / $trunk_step)) - 1}]
for {set hop $hops} {$hop > 0} {incr hop -1} {
  set y [expr {[microns $mux_y] + $hop * ($spine_y - [microns $mux_y]) / ($hops + 1)}]
  set next [list [trunk_buffer north_$hop $next $west_x $y]]
}

# Drive the first step from beside the mux, which is too weak for the wire
trunk_buffer root $next [expr {[microns $mux_x] + 1.0}] [microns $mux_y]
puts "trunk: [llength [get_cells clock_trunk_*]] trunk buffers, [llength $order] taps"

# Build the trees below the register taps and the large clock gates alone
clock_tree_synthesis -clk_nets [concat $tree_nets $gated_tree_nets] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_skew_limit -max_sink_slew $clock_sink_slew -sink_clustering_size $clock_cluster_size

# Read the tile's own insertion delay at SS from its timing view
# The late path is taken, since the top's registers are balanced by their
# late arrivals too.
set view [open $tile_dir/vis_tile_SS.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(\S+\)\s*\{\s*values\("([0-9.]+)} $text -> tile_latency]} {
  fail "the tile's SS view gives no clock tree path"
}
puts [format "trunk: tile registers %.1f ps after the tile's clk pin at SS, late" $tile_latency]

# Register clock pins below a clock gate, through the tree's buffers
proc gate_registers {inst} {
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Items to balance, each with the pin that delay goes ahead of, its place,
# and the pins that stand for its registers with the time to add to each
# A tile counts with its own tree, and a clock gate by the registers below
# it. A gate with a tree is an item of its own, so its tap is none.
set items [dict create]
dict for {group pins} $groups {
  set measured {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend measured [list $pin $tile_latency]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set registers [lmap register [gate_registers $inst] {list $register 0.0}]
      if {[string match gates_* $group]} {
        lassign [$inst getLocation] x y
        dict set items gate_[llength [dict keys $items]] \
          [list $pin [microns $x] [microns $y] $registers]
      } else {
        lappend measured {*}$registers
      }
    } else {
      lappend measured [list $pin 0.0]
    }
  }
  if {![string match gates_* $group]} {
    dict set items $group [list [input_pin [dict get $taps $group]] [dict get $tap_x $group] $spine_y $measured]
  }
}

# Mean late arrival of a tap's registers at SS
proc tap_latency {measured} {
  set total 0.0
  foreach item $measured {
    lassign $item pin offset
    set total [expr {$total + [get_property $pin arrival_max_rise] + $offset}]
  }
  return [expr {$total / [llength $measured]}]
}

# Report where the trunk delivers the clock and how deep each tap's tree is
estimate_parasitics -placement
dict for {item entry} $items {
  lassign $entry head x y measured
  puts [format "trunk: %s input at %.1f ps, its registers at %.1f ps at SS" $item \
    [get_property $head arrival_max_rise] [tap_latency $measured]]
}
foreach station [get_cells {clock_trunk* clock_tap*}] {
  set output [get_pins -of_objects $station -filter "direction == output"]
  puts [format "trunk: %s in %.1f out %.1f ps, slew %.1f/%.1f, load %.1f fF" [get_full_name $station] \
    [get_property [input_pin $station] arrival_max_rise] [get_property $output arrival_max_rise] \
    [get_property [input_pin $station] slew_max] [get_property $output slew_max] \
    [get_property [get_nets -of_objects $output] capacitance]]
}

# Delay the early items until every one is within tap_tolerance of the latest
# Each added buffer goes ahead of the chain already in front of the item. The
# delay of one buffer is learnt from each round, and each round closes only
# part of the gap and never overshoots by more than a quarter of a buffer,
# because an item that overshoots makes every other item late.
set latency [dict create]
dict for {item entry} $items {
  dict set heads $item [lindex $entry 0]
  dict set added $item 0
  dict set step $item $delay_step
}
for {set round 0} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  dict for {item entry} $items {
    set measured [tap_latency [lindex $entry 3]]
    if {$round > 0 && [dict get $count $item] > 0} {
      dict set step $item [expr {max(4.0, ($measured - [dict get $latency $item]) / [dict get $count $item])}]
    }
    dict set latency $item $measured
  }
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  puts [format "trunk: round %d, %d taps and gates from %.1f to %.1f ps at SS" $round [dict size $items] \
    [tcl::mathfunc::min {*}[dict values $latency]] $latest]
  set inserted 0
  dict for {item entry} $items {
    lassign $entry head x y
    set late [expr {$latest - [dict get $latency $item]}]
    set unit [dict get $step $item]
    dict set count $item [expr {$late > $tap_tolerance ? min(int(($late - $unit / 4) / $unit), int(ceil($closing * $late / $unit))) : 0}]
    if {$round == $balance_rounds} {
      dict set count $item 0
    }
    for {set index 0} {$index < [dict get $count $item]} {incr index} {
      set number [dict get $added $item]
      set delay [insert_buffer -buffer_cell $delay_buffer -load_pins [dict get $heads $item] -location [list $x $y] \
        -buffer_name clock_delay_${item}_$number -net_name clock_delay_${item}_$number]
      dict set heads $item [input_pin $delay]
      dict incr added $item
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
}

# Keep the repairs off the trunk
# Nets that the tree builder did not make are not clock nets to the repair,
# which buffered the trunk with RVT cells for slew until they were marked.
proc hold_clock_cells {pattern} {
  foreach inst [get_cells $pattern] {
    set_dont_touch $inst
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set_dont_touch $net
    [sta::sta_to_db_net $net] setSigType CLOCK
  }
}

hold_clock_cells {clock_trunk_* clock_tap_* clock_delay_*}

# Report each tap's balance
dict for {item number} $added {
  if {![string match gate_* $item]} {
    puts [format "trunk: tap %s at %.1f ps at SS behind %d delay buffers" $item [dict get $latency $item] $number]
  }
}
set gates [lmap item [dict keys $items] {expr {[string match gate_* $item] ? $item : [continue]}}]
if {[llength $gates] > 0} {
  set delays [tcl::mathop::+ {*}[lmap item $gates {dict get $added $item}]]
  set times [lmap item $gates {dict get $latency $item}]
  puts [format "trunk: %d gates with trees from %.1f to %.1f ps at SS behind %d delay buffers" [llength $gates] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $delays]
}
