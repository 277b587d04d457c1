# Synthesis of one level

lassign $argv level file_list constraints out_dir threads lib_dir
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner libraries
# Logic may take LVT or RVT, flops and clock gates LVT only. SLVT is left
# out, so that only the layout's repair can bring it in where a path needs it.
set libraries {}
foreach group {INVBUF SIMPLE AO OA} {
  foreach threshold {LVT RVT} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz]
  }
}
lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
read_liberty $libraries

# Bar cells without a scan twin and asynchronous or level-sensitive storage
# DFFHQx4 has no scan twin, so only DFFHQNx1 and x2 remain, which the scan
# step swaps for SDFHx1 and x2. The smallest gates (xp and x1p) are barred,
# as in the kit's platform, because their pins crowd the read multiplexers.
set_dont_use {
  DFFHQx4_* DFFHQNx3_* DFFL* DFFASRHQNx1_* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Read the RTL
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
puts "synth: $level from [llength $files] files"

switch $level {
  vis_tile {
    read_rtl -top vis_tile {*}$files
  }
  vis_cluster {
    # The tile is hardened apart and stays an instance here
    read_rtl -top vis_cluster -blackbox vis_tile {*}$files
  }
  default {
    error "synth: unknown level $level"
  }
}

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clock of wide enables
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $constraints

# Build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
write_netlist $out_dir/synth.v

# Count cells, flops, clock gates and thresholds
set cells 0
set flops 0
set gates 0
set boxes 0
set area 0.0
set flavors {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    incr boxes
    continue
  }
  incr cells
  dict incr flavors $flavor
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
}
set counts [open $out_dir/synth.counts w]
puts $counts "level $level"
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "area_um2 [format %.1f $area]"
puts $counts "lvt [dict get $flavors L]"
puts $counts "rvt [dict get $flavors R]"
puts $counts "slvt [dict get $flavors SL]"
puts $counts "blocks $boxes"
close $counts
puts "synth: $cells cells, $flops flops, $gates clock gates, [format %.1f $area] um2"
