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

# Time the inputs of a gate that carry one net one by one
# laypnr's timer counts inputs of a gate that share one net as switching
# together, a few ps on the gate's delay, unless set_joint_inputs is 0. The
# sign-off timer and the flat timing take each input's table alone, so a
# timing view written with the default is that much pessimistic against
# both.
proc time_inputs_one_by_one {} {
  set_joint_inputs 0
  puts "hooks: inputs of a gate that share one net are timed one by one"
}
