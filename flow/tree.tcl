# Clock tree

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/regions.tcl
read_settings route_settings

read_corners {SS FF}
read_checkpoint placed
set block [ord::get_db_block]

read_constraints $::env(SDC_FILE)
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Size the clock gates, and keep the tree out behind the small ones
# A gate of up to clock_gate_direct registers drives them itself. Behind a
# larger one the tree builder builds a tree of its own. A gate whose loads
# are all clock gates takes the place of a leaf buffer: it is sized up and
# drives its gates directly, since a tree behind it would clock their
# registers a whole buffer level after the rest.
set gated_nets {}
set gated_tree_nets {}
set gate_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set gates [llength [lmap iterm $loads {expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]]
    if {$gates > 0 && $gates == [llength $loads]} {
      if {![info exists group_gate_cell]} {
        fail "[$inst getName] drives clock gates alone, and the level sets no group_gate_cell"
      }
      $inst swapMaster [[ord::get_db] findMaster $group_gate_cell]
      lappend gated_nets [$net getName]
      incr gate_gates
    } elseif {[llength $loads] <= $clock_gate_direct} {
      $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
      lappend gated_nets [$net getName]
    } else {
      $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
      lappend gated_tree_nets [$net getName]
    }
  }
}
if {[llength $gated_nets] > 0} {
  set_cts_config -skip_nets $gated_nets
}
puts "cts: [expr {[llength $gated_nets] - $gate_gates}] clock gates drive their registers without a tree, [llength $gated_tree_nets] through one, $gate_gates drive clock gates"

# Where the level asks for it, move each gate that gets a tree of its own to
# the middle of its registers before the tree is built. The placer leaves such
# gates beside the logic of their enables, up to 175 um from their registers,
# and their trees then started with a long wire and took up to four levels.
if {[info exists place_tree_gates_among_registers] && $place_tree_gates_among_registers} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {[$net getName] ni $gated_tree_nets || [$inst getGroup] ne "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  check_macros_and_cells
  puts "cts: $moved clock gates with trees moved to the middle of their registers"
}

# Buffer each clock port that meets logic, as sign-off asks of every port
# Register and clock gate pins are left to the tree, which starts with a buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set net [[$block findBTerm $name] getNet]
    set logic 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic > 0} {
      set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
        -location [list [microns [$pin xMin]] [microns [$pin yMin]]] -buffer_name clock_port_$name -net_name clock_port_$name
      puts "cts: buffered clock port $name ahead of $logic cell pins"
    }
  }
}

# Build the tree from LVT buffers, with skew bounded
# Without the bound the tree builder trades skew for slack, which the
# insertion and skew budgets of the two levels do not allow.
if {$level eq "vis_cluster"} {
  source $flow_dir/vis_cluster/cts_trunk.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_limit \
    -max_sink_slew $clock_sink_slew -sink_clustering_size $clock_cluster_size
}
report_cts -out_file $build_dir/cts.rpt

# Put the leaf buffers back among their registers
if {[info exists clock_buffer_pattern]} {
  lassign [place_buffers_among_loads $clock_buffer_pattern] moved adopted
  detailed_placement
  check_macros_and_cells
  puts "cts: $moved clock buffers moved among their loads, $adopted of them inside a region"
}

# Give a tree to every clock net left with none
# The tree builder leaves a clock of ten registers or fewer on its port net,
# which sign-off does not accept as a built tree.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        incr direct
      }
    }
    if {$direct > 0 && $direct <= 10} {
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
        -buffer_name clock_root_[get_full_name $clock] -net_name clock_root_[get_full_name $clock]
      puts "cts: buffered [get_full_name $clock], which had $direct sinks on its port net"
    }
  }
}

# Read the constraints again, now with port budgets from the tree
# The SDC picks the register nearest the mean clock arrival when it is read,
# so the wires are estimated first.
estimate_parasitics -placement
read_constraints_after_tree $::env(SDC_FILE)
report_clock_latency -corner SS > $build_dir/cts_latency_SS.rpt
report_clock_latency -corner FF > $build_dir/cts_latency_FF.rpt
report_clock_skew -corner SS > $build_dir/cts_skew_SS.rpt
report_clock_skew -corner FF > $build_dir/cts_skew_FF.rpt
report_corners cts_tree

write_checkpoint tree
