# Scan flop swap

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/scan.tcl

read_kit SS
read_checkpoint power

# Swap every flop for its scan twin, shift enable on scan_en
set swapped [swap_scan_flops scan_en]
if {$swapped == 0} {
  fail "no flop was swapped"
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

# Count what is left unswapped
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    puts "scan: [$inst getName] ($master) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain storage cells have no scan twin"
}

write_checkpoint scan
