# Hold paths on the sign-off parasitics

set check_name hold_slack
source [file join [file dirname [info script]] flat_read.tcl]
source [file join [file dirname [info script]] hold_paths.tcl]

set out_dir [env_or HOLD_OUT build/checks/hold]
file mkdir $out_dir
set hold_pattern [env_or HOLD_PATTERN hold*]

# Write every endpoint's worst hold path
set file $out_dir/${level}_${mode}_$corner.tsv
if {[catch {write_hold_paths $file $hold_pattern} message]} {
  stop "$level at $corner: $message"
}
if {$failures > 0} {
  puts "$check_name: $level $mode $corner FAIL ($failures misses)"
  exit 1
}
puts "$check_name: $level $mode $corner written"
exit 0
