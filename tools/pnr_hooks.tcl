# Router hooks for the layout scripts
#
# The layout scripts keep to OpenROAD's commands. Where a step needs one of
# the router's own commands, it calls a procedure of this file, which
# flow/stages.mk hands to each stage as PNR_HOOKS. A router without the
# command gets another body here, or the procedure fails, so that the step
# never runs silently without it.

# Make the wire estimates of placement foretell extraction
# laypnr's set_extraction_rules_file reads the extraction rules that the
# route stage extracts with, and its estimates then follow them in place of
# set_wire_rc's values. Those hold until read_wire_values sets the kit's
# values again.
proc estimates_from_extraction_rules {rules} {
  if {![file exists $rules]} {
    error "no extraction rules in $rules"
  }
  set_extraction_rules_file $rules
  puts "hooks: estimates follow the extraction rules of $rules"
}
