# Cluster views against the flat cluster

fconfigure stdout -buffering line

set check_name view_timing
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set view_dir $::env(VIEW_DIR)
set report_dir $::env(REPORT_DIR)
set flat_table $::env(FLAT_TABLE)
set script_dir [file dirname [file normalize [info script]]]
file mkdir $report_dir
source $script_dir/port_timing.tcl

# Largest differences in ps of a view's port arc from the flat one
# The view may be pessimistic by a few ps, because the layout tool that
# writes it and the flat timer differ there, but not optimistic. Release
# 2.0's view read rsp3_ready 12.7 ps pessimistic in setup and 7.8 ps in hold
# (every other arc 6 ps or less), on the link input whose port buffer drives
# the longest wire, 6.1 fF, to its registers; the limit went from 10 to 15 ps.
set pessimistic_limit 15.0
set optimistic_limit 1.0

# Stop the session on a check that cannot run
proc stop {message} {
  global check_name
  puts "$check_name: FAIL $message"
  exit 1
}

# Check the inputs before reading any
set lef $view_dir/vis_cluster.lef
set liberty $view_dir/vis_cluster_$corner.lib
foreach file [list $lef $liberty $flat_table] {
  if {![file exists $file] || [file size $file] == 0} {
    stop "no $file"
  }
}

# Read the technology and the cluster's abstract and timing views
puts "$check_name: reading $lef and $liberty"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_liberty $liberty
set master [[ord::get_db] findMaster vis_cluster]
if {$master eq "NULL"} {
  stop "$lef has no vis_cluster macro"
}

# Wrap one cluster in a top with the same ports
set directions {}
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  if {![dict exists $widths $name] || [dict get $widths $name] <= $index} {
    dict set widths $name [expr {$index + 1}]
  }
}
set wrapper $report_dir/view_top.v
set file [open $wrapper w]
puts $file "module view_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set width [dict get $widths $name]
  puts $file "  $direction [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  vis_cluster u_cluster ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
tee -variable messages [list read_verilog $wrapper]
if {[regexp -nocase -line {^\[?(warning|error)} $messages line]} {
  stop "wrapper: $line"
}
tee -variable messages {link_design view_top}
if {[regexp -nocase -line {^\[?(warning|error)} $messages line]} {
  stop "link: $line"
}
puts "$check_name: [dict size $directions] ports of vis_cluster in $wrapper"

# Time the ports against a clock edge at the pin
tee -variable messages [list read_sdc $script_dir/view_ports.sdc]
if {[regexp -nocase -line {^\[?(warning|error)} $messages line]} {
  stop "view_ports.sdc: $line"
}
set_propagated_clock [all_clocks]

# Derate the cluster cell as the functional constraints do
# The view's clock-to-output arcs are written without the derates and its
# setup and hold arcs with them, so a session that derates the cell times
# both as the flat cluster is timed.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# Report the clock insertion that the view carries
tee -variable latency {report_clock_latency -include_internal_latency}
if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $latency -> earliest latest]} {
  stop "no rising clock latency in the report"
}
puts [format "%s: %s clock insertion %.1f to %.1f ps" $check_name $corner $earliest $latest]

# Write the port arcs and the worst of each port group
set table $report_dir/view_ports_$corner.txt
write_port_timing $table [get_property [get_clocks core_clk] period]
puts "$check_name: wrote $table"

proc read_port_table {file} {
  set arcs {}
  set source [open $file]
  gets $source
  while {[gets $source line] >= 0} {
    if {[llength $line] != 6} {
      stop "unread line in $file: $line"
    }
    dict set arcs [lindex $line 0] [lrange $line 1 end]
  }
  close $source
  return $arcs
}
set view_arcs [read_port_table $table]

set groups {
  cmd {^cmd[0-9]_}
  rsp {^rsp[0-9]_}
  mem_ld {^mem_ld_}
  mem_st {^mem_st_}
  scan {^scan_(in|out)}
}
set summary $report_dir/view_groups_$corner.txt
set file [open $summary w]
puts $file "group direction ports setup hold latest earliest"
foreach {group pattern} $groups {
  foreach direction {input output} {
    set worst {- - - -}
    set count 0
    dict for {port arcs} $view_arcs {
      if {![regexp $pattern $port] || [lindex $arcs 0] ne $direction} {
        continue
      }
      incr count
      foreach column {0 1 2 3} {
        set value [lindex $arcs [expr {$column + 1}]]
        set best [lindex $worst $column]
        if {$value eq "-"} {
          continue
        }
        # Earliest clock-to-output is worst when smallest, every other arc when largest
        if {$best eq "-" || ($column == 3 ? $value < $best : $value > $best)} {
          lset worst $column $value
        }
      }
    }
    if {$count > 0} {
      puts $file "$group $direction $count $worst"
      puts "$check_name: $corner $group $direction ($count ports): setup, hold [lrange $worst 0 1], latest, earliest [lrange $worst 2 3] ps"
    }
  }
}
close $file

# Compare every port arc with the flat cluster's
set flat_arcs [read_port_table $flat_table]
set compared 0
set worst_difference 0.0
set worst_port ""
set mismatches {}
set names {- setup hold latest earliest}
dict for {port arcs} $flat_arcs {
  if {![dict exists $view_arcs $port]} {
    stop "$port is in $flat_table and not in the view"
  }
  foreach column {1 2 3 4} {
    set flat [lindex $arcs $column]
    set view [lindex [dict get $view_arcs $port] $column]
    if {$flat eq "-" && $view eq "-"} {
      continue
    }
    if {$flat eq "-" || $view eq "-"} {
      lappend mismatches "$port [lindex $names $column] in one table alone"
      continue
    }
    incr compared

    # Count the difference positive where the view is pessimistic
    set pessimism [expr {$column == 4 ? $flat - $view : $view - $flat}]
    if {abs($pessimism) > abs($worst_difference)} {
      set worst_difference $pessimism
      set worst_port "$port [lindex $names $column]"
    }
    if {$pessimism > $pessimistic_limit || -$pessimism > $optimistic_limit} {
      lappend mismatches [format "%s %s %.1f ps in the view, %.1f flat" $port [lindex $names $column] $view $flat]
    }
  }
}
if {$compared == 0} {
  stop "no port arc to compare"
}
set result [format "%s: %d arcs compared, largest difference %.1f ps %s (%s)" $corner $compared \
  [expr {abs($worst_difference)}] [expr {$worst_difference < 0 ? "optimistic" : "pessimistic"}] $worst_port]
if {[llength $mismatches] > 0} {
  puts "$check_name: FAIL $result, [llength $mismatches] arcs over the limits, such as [lrange $mismatches 0 2]"
  exit 1
}
puts "$check_name: PASS $result"
