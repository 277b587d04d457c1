# Scan order by clock arrival

source [file join [file dirname [info script]] common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/regions.tcl
read_settings route_settings

# Time the tree at FF alone, where hold is decided
# With two corners in one session, the clock pins carry only the first
# corner's arrivals, and the register file's clock gates fall in another
# order at SS than at FF.
read_corners {FF}
read_checkpoint tree
set block [ord::get_db_block]

read_constraints $::env(SDC_FILE)
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints_after_tree $::env(SDC_FILE) 0

# Order each chain by clock arrival, now that the arrivals are known
set orders {}
foreach index [own_chain_ports] {
  set order [clock_order [chain_flops scan_in\[$index\]] $chain_window]
  restitch_chain $order
  dict set orders $index $order
}
puts "chains: [dict size $orders] chains ordered by clock arrival"
puts "chains: [remove_idle_buffers] buffers left idle on the old chain hops removed"

# Put lock-up latches on the hops that still miss hold
estimate_parasitics -placement
set latches 0
dict for {index order} $orders {
  incr latches [add_lockups $index $order $lockup_cell $lockup_slack]
}
puts "chains: $latches lock-up latches on hops under $lockup_slack ps of hold slack at FF"

# Legalize the latches next to their launching flops
puts "chains: [adopt_into_regions] new cells joined the region they stand in"
detailed_placement
check_macros_and_cells

write_checkpoint chains
