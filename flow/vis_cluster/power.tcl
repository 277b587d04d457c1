# Cluster power grid

source [file join [file dirname [info script]] .. common setup.tcl]

read_kit SS
read_tile_views SS
read_checkpoint floorplan
set block [ord::get_db_block]
set die [$block getDieArea]

# Read the bump array, which must match this outline
set bump_file $flow_dir/bumps/vis_cluster$variant_suffix.bumps
set bump_map [open $bump_file]
set bump_text [read $bump_map]
close $bump_map
if {![regexp {# die (\S+) (\S+)} $bump_text -> bump_width bump_height]
    || ![regexp {# pitch \S+ pad \S+ origin (\S+) (\S+)} $bump_text -> bump_x bump_y]
    || ![regexp {# straps pitch (\S+) shift (\S+) width (\S+)} $bump_text -> strap_pitch strap_shift strap_width]} {
  fail "$bump_file has no die, origin or strap line"
}
if {abs($bump_width - [microns [$die dx]]) > 0.001 || abs($bump_height - [microns [$die dy]]) > 0.001} {
  fail "$bump_file is for a $bump_width x $bump_height um die, the floorplan is [microns [$die dx]] x [microns [$die dy]] (run make bumps)"
}
puts "power: bump array from $bump_file, first bump at $bump_x $bump_y"

# Give M8 and M9 the extraction rules' resistance
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

# Connect every supply pin, the tiles' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps for the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset 0.5

# Run M7 over the whole cluster, across the tiles' M6 pins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset

# Centre a VDD and VSS strap pair of M8 and M9 on every bump row and column
# Each 16 um pad then covers two straps of its own net.
set m8_offset [expr {fmod($bump_y - $strap_shift, $strap_pitch)}]
set m9_offset [expr {fmod($bump_x - $strap_shift, $strap_pitch)}]
set pair_spacing [expr {2 * $strap_shift - $strap_width}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch \
  -offset $m8_offset -starts_with POWER

# Start M9 with VSS where a VSS pad's west strap lies nearer the west edge
# than the first VDD strap, or that strap and its feed points are lost
if {$m9_first eq "GROUND"} {
  set m9_offset [expr {fmod($bump_x + $strap_shift, $strap_pitch)}]
}
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch \
  -offset $m9_offset -starts_with $m9_first

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join each tile's M6 pins to the M7 straps above them
set tile_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name tiles -macro -cells $tile_masters -voltage_domains CORE \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_checkpoint power
