# Failing paths of the flat cluster, by start and end register group
#
# Reads the cluster with its tiles flat at one mode and corner (the flat
# timing session), finds every setup endpoint whose slack lies below MARGIN
# ps (0 by default), and writes one line a group of paths: the start and end
# register names with bit, lane and tile numbers folded into '*', the number
# of endpoints, and the worst slack. Ports stand as themselves.

set check_name slack_table
source [file join [file dirname [info script]] flat_session.tcl]

set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
set table_file $report_dir/slack_table_${mode}_${corner}.txt

# Fold instance and bit numbers, and the register's cell suffix
proc group_of {name} {
  regsub {\$_[A-Z_]+$} $name {} name
  regsub {/[A-Z]+[0-9]*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub -all {_[0-9]+_$} $name {_N_} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
if {[llength $paths] == 0} {
  puts "$check_name: no setup endpoint below $margin ps in $mode at $corner"
}
set groups {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [group_of [get_full_name [get_property $path startpoint]]]
  set end [group_of [get_full_name [get_property $path endpoint]]]
  set key [list $start $end]
  if {[dict exists $groups $key]} {
    dict with groups $key {
      incr count
      set worst [expr {min($worst, $slack)}]
    }
  } else {
    dict set groups $key [dict create count 1 worst $slack]
  }
}

set rows {}
dict for {key value} $groups {
  lappend rows [list [dict get $value worst] [dict get $value count] {*}$key]
}
set out [open $table_file w]
puts $out [format "# setup endpoints below %s ps, %s at %s, flat cluster: worst slack (ps), endpoints, start group, end group" \
  $margin $mode $corner]
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count start end
  puts $out [format "%8.1f %6d  %s -> %s" $worst $count $start $end]
}
close $out
puts "$check_name: [llength $paths] endpoints in [llength $rows] groups, in $table_file"
