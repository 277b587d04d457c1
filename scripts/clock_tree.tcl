# Clock insertion delay and skew of the flat cluster

set check_name clock_tree
source [file join [file dirname [info script]] flat_session.tcl]

# Limits of the specification at SS, in ps
set insertion_limit 600.0
set cluster_skew_limit 100.0
set tile_skew_limit 80.0

# Late arrival in ps of the rising clock edge at a pin, or "" where none arrives
# Only paths tagged as propagated clock of the named clock count, because the
# idle scan_clk input carries data arrivals into the clock mux.
proc clock_arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Take the arrival at every register's clock pin
# Arrivals count from the clk pin with the clock propagated and the late
# derate applied, so they are the insertion delays that the limit bounds.
set clock core_clk
if {[get_clocks -quiet $clock] eq ""} {
  stop "no clock $clock in $mode"
}
worst_slack -max
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [clock_arrival $pin $clock]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set arrivals [get_full_name $pin] $arrival
  }
}
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] registers get no $clock edge, such as [lrange $unclocked 0 4]"
}
if {[dict size $arrivals] == 0} {
  stop "no register clock pins found"
}
puts "$check_name: [dict size $arrivals] register clock pins in $mode at $corner"

# Spread of a group of arrivals, as {count earliest latest}
proc spread {values} {
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set failures 0
set report [open $report_dir/clock_tree_${corner}.rpt w]
puts $report [format "%-24s %9s %12s %12s %9s %12s" group registers "earliest ps" "latest ps" "skew ps" "tile pin ps"]

# Measure the whole cluster
lassign [spread [dict values $arrivals]] count earliest insertion
set cluster_skew [expr {$insertion - $earliest}]
puts $report [format "%-24s %9d %12.1f %12.1f %9.1f %12s" cluster $count $earliest $insertion $cluster_skew -]
set ranked [lsort -real -stride 2 -index 1 $arrivals]
puts "$check_name: earliest [lindex $ranked 0], latest [lindex $ranked end-1]"
puts [format "%s: cluster insertion delay %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $check_name $earliest $insertion $insertion_limit $cluster_skew $cluster_skew_limit]
if {$insertion > $insertion_limit} {
  puts [format "%s: FAIL insertion delay %.1f ps, over %.0f" $check_name $insertion $insertion_limit]
  incr failures
}
if {$cluster_skew > $cluster_skew_limit} {
  puts [format "%s: FAIL cluster skew %.1f ps, over %.0f" $check_name $cluster_skew $cluster_skew_limit]
  incr failures
}

# Measure each tile instance apart, with its own tree from its clk pin
set worst_tile_skew 0.0
foreach tile [lsort [lmap cell $tiles {get_full_name $cell}]] {
  set values [lmap {name arrival} $arrivals {
    if {[string first "$tile/" $name] != 0} continue
    set arrival
  }]
  if {[llength $values] == 0} {
    stop "no registers found in $tile"
  }
  lassign [spread $values] count earliest latest
  set skew [expr {$latest - $earliest}]
  set worst_tile_skew [expr {max($worst_tile_skew, $skew)}]
  set tile_pin ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      set arrival [clock_arrival $load $clock]
      if {$arrival ne "" && ($tile_pin eq "" || $arrival < $tile_pin)} {
        set tile_pin $arrival
      }
    }
  }
  if {$tile_pin eq ""} {
    stop "no $clock edge reaches the clock tree of $tile"
  }
  puts $report [format "%-24s %9d %12.1f %12.1f %9.1f %12.1f" $tile $count $earliest $latest $skew $tile_pin]
  puts [format "%s: %s, %d registers, %.1f to %.1f ps, skew %.1f ps, %.1f ps inside the tile" \
    $check_name $tile $count $earliest $latest $skew [expr {$latest - $tile_pin}]]
  if {$skew > $tile_skew_limit} {
    puts [format "%s: FAIL skew %.1f ps within %s, over %.0f" $check_name $skew $tile $tile_skew_limit]
    incr failures
  }
}
# List the earliest and latest registers of the cluster
puts $report ""
puts $report "earliest registers"
foreach {name arrival} [lrange $ranked 0 39] {
  puts $report [format "%9.1f %s" $arrival $name]
}
puts $report "latest registers"
foreach {name arrival} [lrange $ranked end-39 end] {
  puts $report [format "%9.1f %s" $arrival $name]
}
close $report
puts "$check_name: table in $report_dir/clock_tree_${corner}.rpt"

set summary [format "insertion delay %.1f ps, cluster skew %.1f ps, worst tile skew %.1f ps" \
  $insertion $cluster_skew $worst_tile_skew]
if {$failures > 0} {
  puts "$check_name: FAIL $summary"
  exit 1
}
puts "$check_name: PASS $summary"
