# Tile power grid

source [file join [file dirname [info script]] .. common setup.tcl]

read_kit SS
read_checkpoint floorplan
set block [ord::get_db_block]
set height [microns [[$block getDieArea] dy]]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, straps and the M6 pins
# The M6 straps of the two nets sit half a pitch apart and symmetric about
# the middle of the tile, so a mirrored copy shows the top the same pins.
set m6_offset [expr {fmod($height, $m6_pitch) / 2}]
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_checkpoint power
