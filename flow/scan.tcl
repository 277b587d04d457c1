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

# Give the flops that a level names their own threshold voltage
# The register file entries hold their data for many cycles and are read
# through multiplexers with slack to spare, so their leakage counts more
# than their speed.
if {[info exists register_flavors]} {
  foreach {pattern flavor} $register_flavors {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [string match $pattern [$inst getName]]} {
        regsub {_(R|L|SL)$} $master _$flavor twin
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} {
          fail "no cell $twin for [$inst getName]"
        }
        $inst swapMaster $twin_master
        incr count
      }
    }
    if {$count == 0} {
      fail "no scan flop matches $pattern"
    }
    puts "scan: $count flops matching $pattern made $flavor"
  }
}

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
