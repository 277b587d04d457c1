# Flow session setup

set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
# The row variant is release 4.0's floorplan; another variant's layouts sit
# in folders named with its suffix, beside the row variant's
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "row"}]
set variant_suffix [expr {$variant eq "row" ? "" : "-$variant"}]
set tile_dir [file join [file dirname $build_dir] vis_tile$variant_suffix]
file mkdir $build_dir

# Pin the thread count so that runs repeat
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source $flow_dir/$level/settings.tcl
if {$variant ne "row"} {
  if {![file exists $flow_dir/$level/$variant.tcl]} {
    puts "flow: FAIL no settings of the $variant variant in $flow_dir/$level/$variant.tcl"
    exit 1
  }
  puts "flow: $variant variant, settings from $flow_dir/$level/$variant.tcl"
  source $flow_dir/$level/$variant.tcl
}
if {[info exists ::env(FLOW_SETTINGS)]} {
  puts "flow: settings from $::env(FLOW_SETTINGS)"
  source $::env(FLOW_SETTINGS)
}

# Read a later stage's settings, then the variant's over them
proc read_settings {name} {
  global flow_dir level variant
  uplevel #0 [list source $flow_dir/$level/$name.tcl]
  if {$variant ne "row"} {
    uplevel #0 [list source $flow_dir/$level/$variant.tcl]
  }
}

# Read the technology and cell views
proc read_kit {corner} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  # Take the platform's releases of the libraries, not the later SIMPLE one
  foreach flavor {RVT LVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2\[12\]*.lib*]] {
      read_liberty $file
    }
  }
}

# Read the hardened tile's views
proc read_tile_views {corner} {
  global tile_dir
  read_lef $tile_dir/vis_tile.lef
  read_liberty $tile_dir/vis_tile_$corner.lib
}

# Read the wire values of the kit
proc read_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc read_checkpoint {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  puts "flow: restarted from $build_dir/$stage.odb"
}

proc write_checkpoint {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "flow: wrote $build_dir/$stage.odb and $stage.def"
}

# Stop the run on a failed check
proc fail {message} {
  puts "flow: FAIL $message"
  exit 1
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
