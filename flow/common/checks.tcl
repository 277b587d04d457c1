# Placement stage checks

# Read the constraints and stop on any that match nothing
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    fail "no constraints file $sdc"
  }
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -line {(not found|matches no|no (ports|pins|cells|nets|clocks) match)} $messages]
  if {$unmatched > 0} {
    fail "$unmatched constraints in $sdc match nothing"
  }
  puts "checks: $sdc read, every constraint matches"
}

# Stop on unconstrained endpoints and other setup faults
proc check_timing_setup {} {
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set faults [regexp -all -line {^(Warning|Error)} $messages]
  if {$faults > 0 || [regexp {unconstrained|unclocked|no clock|loop} $messages]} {
    fail "timing setup is incomplete"
  }
  puts "checks: every endpoint is constrained"
}

# Stop on an illegal cell or macro
proc check_macros_and_cells {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  tee -variable messages {check_placement -verbose}
  if {[regexp -line {^\[ERROR|violation} $messages]} {
    fail "placement is not legal"
  }
  puts "checks: [llength $macros] macros and every cell legal"
}

# Stop on a supply pin without a net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "checks: every supply pin is connected"
}

# Stop where a port drives more loads than the fanout limit, through its buffers
proc check_buffer_tree {port limit} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set widest 0
  set count 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr count
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  if {$widest > $limit} {
    fail "$port reaches a net of $widest loads, over $limit ($widest_net)"
  }
  puts "checks: $port drives its loads through $count nets of at most $widest loads"
}
