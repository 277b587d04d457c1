# Flat timing of the cluster with its tiles

set check_name flat_timing
source [file join [file dirname [info script]] flat_session.tcl]

# Time setup and hold
puts "$check_name: timing $mode at $corner"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no timed path in $mode at $corner (worst slack $value)"
  }
}

# Write the worst paths of each kind
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/flat_${mode}_${corner}_hold.rpt
puts "$check_name: worst paths in $report_dir/flat_${mode}_${corner}_setup.rpt and _hold.rpt"

# Hold the specification's hold margin
# Timing budgets keep 5 ps of flat hold at FF in both modes, on top of the
# hold uncertainty. The other corners need only a met hold.
set hold_floor [expr {$corner eq "FF" ? 5.0 : 0.0}]
set summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps, at least %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $hold_floor]
if {$setup_wns < 0 || $hold_wns < $hold_floor} {
  puts "$check_name: FAIL $summary"
  exit 1
}
puts "$check_name: PASS $summary"
