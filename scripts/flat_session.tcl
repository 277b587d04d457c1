# Flat cluster session for the timer

fconfigure stdout -buffering line

set mode $::env(MODE)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set cluster_dir $::env(CLUSTER_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $::env(REPORT_DIR)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/vis_cluster.$mode.sdc"}]
file mkdir $report_dir

# Stop the session on a check that cannot run
proc stop {message} {
  global check_name
  puts "$check_name: FAIL $message"
  exit 1
}

# Check the inputs before reading any
foreach file [list $cluster_dir/final.v $cluster_dir/final.spef $tile_dir/final.v $tile_dir/final.spef $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    stop "no $file"
  }
}

# Read the kit's cells at the session's corner
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[12\]*.lib*]
    if {[llength $found] != 1} {
      stop "found [llength $found] Liberty files of $group $flavor at $corner, expected one"
    }
    lappend libraries {*}$found
  }
}
puts "$check_name: reading [llength $libraries] Liberty files at $corner"
foreach library $libraries {
  read_liberty $library
}

# Link the cluster with its tiles
puts "$check_name: linking $cluster_dir/final.v with $tile_dir/final.v"
read_verilog $cluster_dir/final.v
read_verilog $tile_dir/final.v
link_design vis_cluster
set tiles [get_cells -quiet -filter "ref_name == vis_tile" *]
if {[llength $tiles] != 8} {
  stop "the cluster holds [llength $tiles] tile instances, expected 8"
}

# Annotate the top and each tile instance
puts "$check_name: reading $cluster_dir/final.spef"
read_spef $cluster_dir/final.spef
foreach tile $tiles {
  puts "$check_name: reading $tile_dir/final.spef for [get_full_name $tile]"
  read_spef -path [get_full_name $tile] $tile_dir/final.spef
}

# Check that every driver with a load is annotated
# Full adders leave their CON output open where only the sum is used, so a
# driver whose net has no load is counted and passed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set open_outputs 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      stop "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set unloaded [expr {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1
                                       && [get_ports -quiet -of_objects $net] eq "")}]
    if {$section eq "unannotated" && $unloaded} {
      incr open_outputs
    } else {
      lappend missing "$name ($section)"
    }
  } elseif {[string trim $line] ne ""} {
    stop "unread line in the annotation report: $line"
  }
}
if {$section eq ""} {
  stop "the annotation report has no driver count"
}
if {[llength $missing] > 0} {
  stop "[llength $missing] drivers lack parasitics, such as [lrange $missing 0 4]"
}
puts "$check_name: every loaded driver annotated, $open_outputs open outputs"

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
puts "$check_name: reading $sdc"
with_output_to_variable messages [list read_sdc $sdc]
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    stop "$sdc: $line"
  }
}
set_propagated_clock [all_clocks]

# Apply the 5% early and late derates of the specification
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
