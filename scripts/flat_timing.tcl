# Flat timing across both levels

set check_name flat_timing
source [file join [file dirname [info script]] flat_read.tcl]

set report_dir [env_or FLAT_REPORTS build/checks/flat]
file mkdir $report_dir

# Report the slack
set setup_wns [worst_slack -corner $corner -max]
set setup_tns [total_negative_slack -corner $corner -max]
set hold_wns [worst_slack -corner $corner -min]
set hold_tns [total_negative_slack -corner $corner -min]
puts [format "%-6s %-6s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts [format "%-6s %-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  fail "setup in $mode at $corner: WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps"
}
if {$hold_wns < 0} {
  fail "hold in $mode at $corner: WNS [format %.1f $hold_wns] ps, TNS [format %.1f $hold_tns] ps"
}

# Keep the worst paths
set report $report_dir/${mode}_$corner.rpt
sta::redirect_file_begin $report
report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts "$check_name: worst paths in $report"

if {$failures > 0} {
  puts "$check_name: $mode $corner FAIL ($failures misses)"
  exit 1
}
puts "$check_name: $mode $corner PASS"
exit 0
