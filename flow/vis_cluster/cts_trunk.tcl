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

# Measure places along the spine and across it
# The spine runs east in rows and north in columns. A tile line is a column
# of two tiles in rows and a row of two in columns, and the link end is the
# west column or the south row.
if {$tile_arrangement eq "rows"} {
  set ends {west east}
  set axis 0
  set link_limit [microns [lindex [[lindex $tiles 0 1] getLocation] 0]]
  set memory_limit [expr {[microns [lindex [[lindex $tiles [expr {$columns - 1}] 1] getLocation] 0]] + $tile_width}]
  set spine_length $die_width
  set spine_across [expr {$die_height / 2}]
} else {
  set ends {south north}
  set axis 1
  set link_limit [microns [lindex [[lindex $tiles 0 1] getLocation] 1]]
  set memory_limit [expr {[microns [lindex [[lindex $tiles [expr {$columns - 1}] 1] getLocation] 1]] + $tile_height}]
  set spine_length $die_height
  set spine_across [expr {$die_width / 2}]
}
lassign $ends link_end memory_end

# Place of a point at a distance along the spine and across it
proc at {along across} {
  global axis
  return [expr {$axis == 0 ? [list $along $across] : [list $across $along]}]
}

set tap_along [dict create $link_end [expr {$link_limit / 2}] $memory_end [expr {($memory_limit + $spine_length) / 2}]]
for {set column 0} {$column < $columns} {incr column} {
  set place [lrange [[[lindex $tiles $column 1] findITerm clk] getAvgXY] 1 2]
  dict set tap_along column_$column [microns [lindex $place $axis]]
}

# Sort the sinks into taps by place
# Each tile line has a tap for the two tiles' clk pins, one for its spine
# registers, which a tree of their own delays to the tiles' registers, and
# one for the clock gates that have trees below them, each of which is
# delayed on its own. Top registers and gates go to the link or memory end
# or to the nearest tile line along the spine.
set groups [dict create]
foreach pin [get_pins -of_objects [get_nets $root_name] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set x [microns [lindex [$iterm getAvgXY] [expr {$axis + 1}]]]
  if {$x < $link_limit} {
    set region $link_end
  } elseif {$x >= $memory_limit} {
    set region $memory_end
  } else {
    set nearest 1e9
    for {set column 0} {$column < $columns} {incr column} {
      set distance [expr {abs($x - [dict get $tap_along column_$column])}]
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
dict set tap_along gates_$link_end [dict get $tap_along $link_end]
dict set tap_along gates_$memory_end [dict get $tap_along $memory_end]
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $groups tiles_$column]} {
    fail "the tiles of line $column are not on the clock net $root_name"
  }
  foreach kind {tiles spine gates} {
    dict set tap_along ${kind}_$column [dict get $tap_along column_$column]
  }
}

# Put a tap buffer at each station, driving its group
# A group without sinks of its own gets no tap. The memory end's registers,
# for one, may all sit behind clock gates that are placed along the spine.
set order {}
foreach group [list $link_end gates_$link_end {*}[lsort -dictionary [dict keys $tap_along]] $memory_end gates_$memory_end] {
  if {[dict exists $groups $group] && $group ni $order} {
    lappend order $group
  }
}
set tree_nets {}
foreach group $order {
  set tap [insert_buffer -buffer_cell $tap_buffer -load_pins [dict get $groups $group] \
    -location [at [dict get $tap_along $group] $spine_across] -buffer_name clock_tap_$group -net_name clock_tap_$group]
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

# Put a trunk buffer at a place along and across the spine, driving the given pins
proc trunk_buffer {name loads x y} {
  global trunk_buffer
  set station [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [at $x $y] \
    -buffer_name clock_trunk_$name -net_name clock_trunk_$name]
  return [input_pin $station]
}

# Branch the spine part of the trunk in two, each half feeding two lines
# The halves are fed from the middle of the spine, so the four lines are
# reached at the same time and need no delay of their own. The memory end
# hangs off the memory half's end.
set half [expr {$columns / 2}]
set branches {}
foreach side $ends first [list 0 $half] {
  set loads {}
  set xs {}
  for {set column $first} {$column < $first + $half} {incr column} {
    foreach group [list tiles_$column spine_$column gates_$column] {
      if {[dict exists $taps $group]} {
        lappend loads [input_pin [dict get $taps $group]]
      }
    }
    lappend xs [dict get $tap_along column_$column]
  }
  foreach group [list $memory_end gates_$memory_end] {
    if {$side eq $memory_end && [dict exists $taps $group]} {
      lappend loads [input_pin [dict get $taps $group]]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lappend branches [trunk_buffer branch_$side $loads $x $spine_across]
  dict set tap_along branch_$side $x
}
set middle [expr {([dict get $tap_along branch_$link_end] + [dict get $tap_along branch_$memory_end]) / 2}]
set link_along [dict get $tap_along $link_end]
set hops [expr {int(ceil(($middle - $link_along) / $trunk_step)) - 1}]

# Return a branch from the middle to the link end's taps
# The link end is reached first on the way in, and its registers waited
# up to 390 ps at SS behind delay buffers for the spine's. Those speed up at
# FF more than the trunk does, and left the west column's port registers
# 72 ps late at FF. A branch back along the spine is built of the
# trunk's own stages, so it keeps step at every corner.
set returns {}
foreach group [list $link_end gates_$link_end] {
  if {[dict exists $taps $group]} {
    lappend returns [input_pin [dict get $taps $group]]
  }
}
if {[llength $returns] > 0} {
  set back [trunk_buffer return_0 $returns $link_along $spine_across]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$link_along + $hop * ($middle - $link_along) / ($hops + 1)}]
    set back [trunk_buffer return_$hop [list $back] $x $spine_across]
  }
  lappend branches $back
}
set next [list [trunk_buffer middle $branches $middle $spine_across]]

# Run the trunk from the link end to the middle in steps of trunk_step
for {set hop $hops} {$hop > 0} {incr hop -1} {
  set x [expr {$link_along + $hop * ($middle - $link_along) / ($hops + 1)}]
  set next [list [trunk_buffer spine_$hop $next $x $spine_across]]
}
set next [list [trunk_buffer $link_end $next $link_along $spine_across]]

# Run the trunk from the mux to the spine, in steps of trunk_step
# It runs north in the west column, or east in the south row.
set mux_across [microns [expr {$axis == 0 ? $mux_y : $mux_x}]]
set feed [expr {$axis == 0 ? "north" : "east"}]
set hops [expr {int(ceil(($spine_across - $mux_across) / $trunk_step)) - 1}]
for {set hop $hops} {$hop > 0} {incr hop -1} {
  set y [expr {$mux_across + $hop * ($spine_across - $mux_across) / ($hops + 1)}]
  set next [list [trunk_buffer ${feed}_$hop $next $link_along $y]]
}

# Drive the first step from beside the mux, which is too weak for the wire
set root_place [list [expr {[microns $mux_x] + 1.0}] [microns $mux_y]]
trunk_buffer root $next {*}[expr {$axis == 0 ? $root_place : [lreverse $root_place]}]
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
if {![regexp {max_clock_tree_path;\s*cell_rise\((\S+)\)\s*\{\s*values\("([0-9.,]+)} $text -> tile_template tile_latencies]} {
  fail "the tile's SS view gives no clock tree path"
}
set tile_latencies [split $tile_latencies ,]
set tile_latency [lindex $tile_latencies 0]
puts [format "trunk: tile registers %.1f ps after the tile's clk pin at SS, late" $tile_latency]

# Where the level asks for it, a tile's registers count at the slew that
# reaches its clk pin and with the constraints' late cell derate, as flat
# timing sees them. The view's first entry is for a step without slew, and its
# delay arcs carry no derate: the registers of a tile stood 15 ps later in
# flat timing than that entry said.
if {[info exists tile_latency_as_flat] && $tile_latency_as_flat} {
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([0-9.,]+)"} $tile_template]
  if {![regexp $pattern $text -> tile_slews]} {
    fail "the tile's SS view gives no slew index for its clock tree path"
  }
  set tile_slews [split $tile_slews ,]
  if {[llength $tile_slews] != [llength $tile_latencies]} {
    fail "the tile's clock tree path has [llength $tile_latencies] entries for [llength $tile_slews] slews"
  }
  set constraints [open $::env(SDC_FILE)]
  set sdc [read $constraints]
  close $constraints
  if {![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)} $sdc -> tile_derate]} {
    fail "the constraints set no late cell derate"
  }
  puts "trunk: tile registers counted at the clk pin's slew, derated by $tile_derate"
}

# Late delay from a tile's clk pin to its registers, for the slew at the pin
proc tile_pin_latency {pin} {
  global tile_latency tile_latency_as_flat tile_slews tile_latencies tile_derate
  if {![info exists tile_latency_as_flat] || !$tile_latency_as_flat} {
    return $tile_latency
  }
  set slew [get_property $pin slew_max]
  set last [expr {[llength $tile_slews] - 1}]
  for {set index 0} {$index < $last - 1 && $slew > [lindex $tile_slews [expr {$index + 1}]]} {incr index} {}
  set low [lindex $tile_slews $index]
  set high [lindex $tile_slews [expr {$index + 1}]]
  set share [expr {($slew - $low) / ($high - $low)}]
  set latency [expr {[lindex $tile_latencies $index] + $share * ([lindex $tile_latencies [expr {$index + 1}]] - [lindex $tile_latencies $index])}]
  return [expr {$latency * $tile_derate}]
}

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
      lappend measured [list $pin [expr {[info exists tile_latency_as_flat] && $tile_latency_as_flat ? "tile" : $tile_latency}]]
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
    dict set items $group [list [input_pin [dict get $taps $group]] {*}[at [dict get $tap_along $group] $spine_across] $measured]
  }
}

# Late arrival of a tap's registers at SS: their mean, or where the level
# balances by the latest register, the latest. A tile's offset "tile" is its
# registers' delay after the clk pin at the pin's slew.
proc tap_latency {measured} {
  global balance_registers
  if {[info exists balance_registers] && $balance_registers eq "latest"} {
    set latest ""
    foreach item $measured {
      lassign $item pin offset
      if {$offset eq "tile"} {
        set offset [tile_pin_latency $pin]
      }
      set arrival [expr {[get_property $pin arrival_max_rise] + $offset}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    return $latest
  }
  set total 0.0
  foreach item $measured {
    lassign $item pin offset
    if {$offset eq "tile"} {
      set offset [tile_pin_latency $pin]
    }
    set total [expr {$total + [get_property $pin arrival_max_rise] + $offset}]
  }
  return [expr {$total / [llength $measured]}]
}

# Where the level asks for it, balance on wire estimates that follow the
# extraction rules. The kit's wire values put the taps and gates 83 to 105 ps
# later than extraction did, by amounts that differed by 22 ps between them,
# so a balance on them came apart after routing. The router's hook sets the
# rules, and the kit's values come back after the balance.
if {[info exists balance_on_extraction_rules] && $balance_on_extraction_rules} {
  if {![info exists ::env(PNR_HOOKS)] || ![file exists $::env(PNR_HOOKS)]} {
    fail "the level balances on the extraction rules, and no router hooks are given in PNR_HOOKS"
  }
  source $::env(PNR_HOOKS)
  estimates_from_extraction_rules $platform_dir/rcx_patterns.rules
}

# Where the level asks for it, the trunk's, taps' and delay buffers' nets
# count as clock nets in the balance's estimates, as they do once the balance
# has marked them. Estimated as signal nets they made the taps' outputs about
# 40 ps late, and the gates' trees another 40 ps, which held tile line taps
# a buffer early against the gates.
proc mark_trunk_nets {} {
  global balance_trunk_as_clock
  if {![info exists balance_trunk_as_clock] || !$balance_trunk_as_clock} {
    return
  }
  foreach inst [get_cells -quiet {clock_trunk_* clock_tap_* clock_delay_*}] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    [sta::sta_to_db_net $net] setSigType CLOCK
  }
}
mark_trunk_nets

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
  mark_trunk_nets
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
    set late [expr {$latest - [dict get $latency $item]}]
    set unit [dict get $step $item]
    dict set count $item [expr {$late > $tap_tolerance ? min(int(($late - $unit / 4) / $unit), int(ceil($closing * $late / $unit))) : 0}]
    if {$round == $balance_rounds} {
      dict set count $item 0
    }
  }
  # Where the level asks for it, the tile lines' taps take the same number of
  # buffers in each round, the number that the latest of them takes, so that
  # the tiles' clk pins keep the spread that the trunk gives them. Balanced
  # apart, the steps of a whole buffer put one line a buffer behind the rest.
  if {[info exists tile_taps_together] && $tile_taps_together} {
    set tile_items [lmap item [dict keys $items] {expr {[string match tiles_* $item] ? $item : [continue]}}]
    set together [tcl::mathfunc::min {*}[lmap item $tile_items {dict get $count $item}]]
    foreach item $tile_items {
      dict set count $item $together
    }
  }
  dict for {item entry} $items {
    lassign $entry head x y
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

# Go back to the kit's wire values for the rest of the stage
if {[info exists balance_on_extraction_rules] && $balance_on_extraction_rules} {
  read_wire_values
  set_wire_rc -clock -layer $clock_wire_layer
  puts "trunk: estimates from the kit's wire values again"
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
