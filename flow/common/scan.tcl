# Scan flop swap and chain stitching

# The kit's only scan flops are SDFH, which give QN alone, so every stitched
# flop inverts the shifted data.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    return ""
  }
  set twin SDFHx${drive}_ASAP7_75t_$flavor
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    fail "no scan twin $twin for $master"
  }
  return $twin
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Replace each plain flop by its scan twin, keeping name and nets
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split the flops into equal groups from west to east, or along the y axis
# from south to north
proc chain_groups {flops count {axis x}} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $x $y $inst]
  }
  if {$axis eq "y"} {
    set keyed [lsort -real -index 1 [lsort -real -index 0 $keyed]]
  } else {
    set keyed [lsort -real -index 0 [lsort -real -index 1 $keyed]]
  }
  set groups {}
  set total [llength $keyed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend groups [lrange $keyed $first $last]
  }
  return $groups
}

# Order one group as a loop that leaves and returns at the given edge
proc chain_loop {group edge} {
  set xs [lsort -real [lmap item $group {lindex $item 0}]]
  set ys [lsort -real [lmap item $group {lindex $item 1}]]
  set middle [expr {[llength $group] / 2}]
  if {$edge in {north south}} {
    set split [lindex $xs $middle]
    set out {}
    set back {}
    foreach item $group {
      if {[lindex $item 0] < $split} { lappend out $item } else { lappend back $item }
    }
    set order [expr {$edge eq "north" ? "-decreasing" : "-increasing"}]
    set reverse [expr {$edge eq "north" ? "-increasing" : "-decreasing"}]
    set out [lsort -real $order -index 1 $out]
    set back [lsort -real $reverse -index 1 $back]
  } else {
    set split [lindex $ys $middle]
    set out {}
    set back {}
    foreach item $group {
      if {[lindex $item 1] < $split} { lappend out $item } else { lappend back $item }
    }
    set order [expr {$edge eq "west" ? "-increasing" : "-decreasing"}]
    set reverse [expr {$edge eq "west" ? "-decreasing" : "-increasing"}]
    set out [lsort -real $order -index 0 $out]
    set back [lsort -real $reverse -index 0 $back]
  }
  return [lmap item [concat $out $back] {lindex $item 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Stitch one chain between its ports, with a buffer ahead of scan_out
proc stitch_chain {index scan_in scan_out flops buffer} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $scan_in] getNet]
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Take the port from the tie cell that held it until now
  set out_net [[$block findBTerm $scan_out] getNet]
  set driver [net_driver $out_net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set out_buffer $driver
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    set tie [net_driver $tie_net]
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
      fail "$scan_out is not held by a tie cell"
    }
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } elseif {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$index"]
    [$out_buffer findITerm Y] connect $out_net
  } else {
    fail "$scan_out is not held by a tie cell"
  }
  [$out_buffer findITerm A] connect $previous
  set location [[lindex $flops end] getLocation]
  $out_buffer setLocation [lindex $location 0] [lindex $location 1]
  $out_buffer setPlacementStatus PLACED
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order items {x y inst} along strips of the given width, up one and down the next
proc snake_order {items strip} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {int($x / $strip)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Anchor both ends of each chain on the flops nearest its ports
# The rest follow in equal slices of one snake over the level. A port's path
# to its first or last flop is then short, whatever the slice's place.
proc anchored_chains {flops chain_ports strip sync_first_stage} {
  set items {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend items [list $x $y $inst]
  }
  set anchors {}
  foreach index $chain_ports {
    foreach port {scan_in scan_out} {
      lassign [pin_center $port\[$index\]] pin_x pin_y
      set best -1
      set best_distance 1e9
      set position 0
      foreach item $items {
        lassign $item x y inst
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance
            && !($port eq "scan_out" && $sync_first_stage ne "" && [regexp $sync_first_stage [plain_name $inst]])} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      dict set anchors $index $port [lindex $items $best 2]
      set items [lreplace $items $best $best]
    }
  }
  set rest [snake_order $items $strip]
  set orders {}
  set count [llength $chain_ports]
  set total [llength $rest]
  set chain 0
  foreach index $chain_ports {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set slice [lmap item [lrange $rest $first $last] {lindex $item 2}]
    lappend orders [concat [dict get $anchors $index scan_in] $slice [dict get $anchors $index scan_out]]
    incr chain
  }
  return $orders
}

proc is_lockup {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

# Chain elements that a net feeds through buffers, as SI or latch D terminals
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend found $iterm
        }
      } elseif {[is_lockup $inst]} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Flops of one chain in shift order, from its input port
proc chain_flops {scan_in} {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  set flops {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      return $flops
    }
    if {[llength $loads] > 1} {
      fail "$scan_in: [llength $loads] chain elements follow net [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_lockup $inst]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      fail "$scan_in does not end"
    }
  }
}

# Latest arrival in ps of a propagated clock edge at an instance's clock pin
proc clock_pin_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    fail "no clock edge reaches [$inst getName]/CLK"
  }
  return $latest
}

# Order a chain's flops for hold, with its two ends kept
# Flops that share a clock net stay together as one unit. The units are taken
# in windows of about window flops along the stitched order, and inside each
# window they run from the latest clock to the earliest, so that most hops
# launch no earlier than they capture.
proc clock_order {flops window} {
  set units {}
  set arrivals {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend units [[[$inst findITerm CLK] getNet] getName] $inst
    dict set arrivals $inst [clock_pin_arrival $inst]
  }

  # Cut the units into windows along the chain
  set windows {}
  set current {}
  set count 0
  dict for {key members} $units {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [dict get $arrivals $inst]}]
    }
    lappend current [list [expr {$total / [llength $members]}] $members]
    incr count [llength $members]
    if {$count >= $window} {
      lappend windows $current
      set current {}
      set count 0
    }
  }
  if {[llength $current] > 0} {
    lappend windows $current
  }

  # Sort each window from late to early clock
  set order [list [lindex $flops 0]]
  foreach units_of_window $windows {
    foreach unit [lsort -real -decreasing -index 0 $units_of_window] {
      set keyed [lmap inst [lindex $unit 1] {list [dict get $arrivals $inst] $inst}]
      foreach item [lsort -real -decreasing -index 0 $keyed] {
        lappend order [lindex $item 1]
      }
    }
  }
  lappend order [lindex $flops end]
  return $order
}

# Stitch a chain again in the given order
# The first flop keeps its input and the last its output.
proc restitch_chain {order} {
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set target [$inst findITerm SI]
      $target disconnect
      $target connect [[$previous findITerm QN] getNet]
    }
    set previous $inst
  }
}

# Put a lock-up latch on each hop whose hold slack is under min_slack ps
# The latch takes the launching flop's clock and opens while it is low, so
# that the new bit reaches the next flop half a cycle after its edge.
proc add_lockups {name order lockup_cell min_slack} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $lockup_cell]
  set hops {}
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set slack [get_property [get_pins [$inst getName]/SI] slack_min]
      if {$slack eq "" || $slack < $min_slack} {
        lappend hops [list $previous $inst]
      }
    }
    set previous $inst
  }
  set count 0
  foreach hop $hops {
    lassign $hop previous inst
    set target [$inst findITerm SI]
    set source [$target getNet]
    $target disconnect
    set latch [odb::dbInst_create $block $master "scan_lockup_${name}_$count"]
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    # Name the net apart from the latch, since Verilog gives both one namespace
    set net [odb::dbNet_create $block "scan_hop_${name}_$count"]
    [$latch findITerm Q] connect $net
    $target connect $net
    lassign [$previous getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    incr count
  }
  return $count
}

# Remove buffers that drive nothing, such as those left on old chain hops
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] > 0
          || [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      foreach net [list $output $input] {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Indexes of the chains that this level stitches, those whose ports reach no
# block through buffers
proc own_chain_ports {} {
  set block [ord::get_db_block]
  set chain_ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set to_block 0
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set to_block 1
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {!$to_block} {
      lappend chain_ports $index
    }
  }
  return [lsort -integer $chain_ports]
}
