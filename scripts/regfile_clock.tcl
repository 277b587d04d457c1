# Register file clock arrivals

source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/scan.tcl

read_corners {SS}
read_checkpoint final
read_constraints $::env(SDC_FILE)
read_spef -corner SS $build_dir/final.spef
read_constraints_after_tree $::env(SDC_FILE) 0
set block [ord::get_db_block]

# Late arrival at SS of the first register behind a gate
proc first_register_arrival {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [clock_pin_arrival [$iterm getInst]]
    }
  }
  fail "[$gate getName] drives no register"
}

# Spread of the entry registers and of the rest
set entry {}
set other {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {[string match *gen_entry* [$inst getName]]} {
      lappend entry [clock_pin_arrival $inst]
    } else {
      lappend other [clock_pin_arrival $inst]
    }
  }
}
foreach {name values} [list "entry registers" $entry "other registers" $other] {
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    fail "no $name"
  }
  puts [format "regfile_clock: %s %d, %.1f to %.1f ps" $name [llength $values] [lindex $values 0] [lindex $values end]]
}

# Each group gate, with its entries' registers
set groups 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *gen_group*.gate.* $name] || [string match *gen_entry* $name]} {
    continue
  }
  set arrivals {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [first_register_arrival [$iterm getInst]]
    }
  }
  set arrivals [lsort -real $arrivals]
  set driver [[[$inst findITerm CLK] getNet] getName]
  puts [format "regfile_clock: %s on %s at %.1f ps, its %d entries %.1f to %.1f ps" [regsub -all {\\} $name {}] \
    $driver [clock_pin_arrival $inst] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  incr groups
}
puts "regfile_clock: $groups group gates"
