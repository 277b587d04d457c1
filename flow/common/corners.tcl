# Timing corners after placement

# Read the cell views with a Liberty set for each corner
# Setup is repaired at SS and hold at SS and FF, so both are loaded together.
proc read_corners {corners} {
  global platform_dir level tile_dir
  define_corners {*}$corners
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  if {$level eq "vis_cluster"} {
    read_lef $tile_dir/vis_tile.lef
  }
  foreach corner $corners {
    foreach flavor {RVT LVT SLVT} {
      foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2\[12\]*.lib*]] {
        read_liberty -corner $corner $file
      }
    }
    if {$level eq "vis_cluster"} {
      read_liberty -corner $corner $tile_dir/vis_tile_$corner.lib
    }
  }
}

# Read the constraints again once the tree stands
# The port budgets count from the mean clock arrival, which the SDC finds
# only with clock_tree_built set and the clocks propagated.
# A level's settings may name ports whose paths the repair leaves alone, for
# a reason given there. The final report times them as sign-off does.
proc read_constraints_after_tree {sdc {for_repair 1}} {
  global repair_false_from
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  puts "flow: $sdc read again against the built tree"
  if {$for_repair && [info exists repair_false_from]} {
    set_false_path -from [get_ports $repair_false_from]
    puts "flow: repair leaves the paths from $repair_false_from alone"
  }
}

# Slack in ns of the worst path of one kind at one corner
proc corner_slack {kind corner} {
  return [expr {[worst_slack -$kind -corner $corner] / 1000.0}]
}

# Report setup at SS and hold at both corners
proc report_corners {stage} {
  global build_dir
  report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/${stage}_setup.rpt
  foreach corner {SS FF} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
      > $build_dir/${stage}_hold_$corner.rpt
  }
  set tns [expr {[total_negative_slack -max -corner SS] / 1000.0}]
  puts [format "%s: WNS %.3f ns, TNS %.3f ns at SS, hold %.3f ns at SS and %.3f ns at FF" $stage \
    [corner_slack max SS] $tns [corner_slack min SS] [corner_slack min FF]]
}

# Stop on unconstrained endpoints and other setup faults once the tree stands
# An input port that drives nothing is left out and counted. Synthesis drops
# the registers of unread link bits, and once the port budgets name a
# reference register the timer lists those ports as unconstrained endpoints.
proc check_timing_after_tree {} {
  set block [ord::get_db_block]
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set section ""
  set unread 0
  set faults 0
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
      set section endpoints
    } elseif {[regexp {^(Warning|Error)} $line]} {
      puts "checks: $line"
      set section other
      incr faults
    } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)} $line -> name]} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        incr unread
      } else {
        puts "checks: $name is not constrained"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    fail "timing setup is incomplete"
  }
  puts "checks: every endpoint is constrained, and $unread input ports drive nothing"
}

# Slew limit of a level's design repair, where its settings give one
# The limit holds in the flow alone, ahead of design repair.
proc set_repair_slew_limit {} {
  global repair_max_slew
  if {[info exists repair_max_slew]} {
    set_max_transition $repair_max_slew [current_design]
    puts "flow: design repair holds every net to $repair_max_slew ps of slew"
  }
}

# Repair the nets of the test inputs that the settings name
# Case analysis holds them constant, so design repair sees no slew on their
# nets. Lift it for one more repair, then hold them again.
proc repair_held_inputs {stage} {
  global repair_held_inputs
  if {![info exists repair_held_inputs]} {
    return
  }
  foreach port $repair_held_inputs {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $repair_held_inputs {
    set_case_analysis 0 [get_ports $port]
  }
  puts "$stage: repaired the nets of $repair_held_inputs with their case analysis lifted"
}

# Find the pins over their slew limit with the held test inputs switching
# The timer sees no slew on a net that case analysis holds, so the case
# analysis is lifted for the report.
proc held_slew_violators {} {
  global repair_held_inputs
  if {![info exists repair_held_inputs]} {
    return {}
  }
  foreach port $repair_held_inputs {
    unset_case_analysis [get_ports $port]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach port $repair_held_inputs {
    set_case_analysis 0 [get_ports $port]
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Size up the buffer that drives each of the pins
proc size_slew_drivers {pins cell} {
  set count 0
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {![string match BUF* $master]} {
        puts "flow: $pin is driven by [get_full_name $inst] ($master), which is not a buffer and stays"
      } elseif {$master ne $cell} {
        replace_cell [get_full_name $inst] $cell
        incr count
      }
    }
  }
  return $count
}

# Buffer every switching input that setup repair left bare
# Setup repair removes buffers on critical nets, port buffers among them, and
# sign-off wants a buffer between each switching input and its logic. Clock
# ports have their trees, and inputs held by case analysis do not switch.
proc buffer_bare_inputs {} {
  global port_buffer
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr bare
      }
    }
    if {$bare > 0} {
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set label [regsub -all {[^A-Za-z0-9_]} $name _]
      insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -location [list [microns [$pin xMin]] [microns [$pin yMin]]] -buffer_name port_buffer_$label -net_name port_buffer_$label
      incr buffered
    }
  }
  return $buffered
}
