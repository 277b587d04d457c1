# Port arcs from slack

# Write each data port's setup and hold times, or its latest and earliest
# clock-to-output delays, in ps
# The ports must be timed against a clock edge at the clk pin with no port
# delay and no uncertainty, so that each slack is the port's arc. A dash
# stands where the port has no such path, as on an input that drives nothing.
proc write_port_timing {file period} {
  set table [open $file w]
  puts $table "port direction setup hold latest earliest"
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {$direction eq "input" && [llength $loads] == 0} {
      puts $table "$name input - - - -"
      continue
    }
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    set timed_late [expr {[string is double -strict $late] && abs($late) < 1e6}]
    set timed_early [expr {[string is double -strict $early] && abs($early) < 1e6}]
    if {$direction eq "input"} {
      set first [expr {$timed_late ? [format %.1f [expr {$period - $late}]] : "-"}]
      set second [expr {$timed_early ? [format %.1f [expr {-$early}]] : "-"}]
      puts $table "$name input $first $second - -"
    } elseif {$direction eq "output"} {
      set first [expr {$timed_late ? [format %.1f [expr {$period - $late}]] : "-"}]
      set second [expr {$timed_early ? [format %.1f $early] : "-"}]
      puts $table "$name output - - $first $second"
    }
  }
  close $table
}
