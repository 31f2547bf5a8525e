# Block synthesis

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set reports $out_dir/reports
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# Read libraries, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# Read sources
set rtl_options [list -top $top -include $env(SYNTH_INCLUDE)]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_SOURCES)

# Keep every register by name, in its own polarity, so that the scan swap,
# the sign-off structure check and the equivalence check see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Keep units for the count; logic still moves across their borders.
set_keep_hierarchy -all -across

# Modules that keep their own border and ports
if {[info exists env(SYNTH_KEEP)] && $env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -ports {*}$env(SYNTH_KEEP)
}

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# Write netlist and record
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $reports/registers.tsv

# Write reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells_by_unit.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
report_checks -path_count 5 > $reports/synth_paths.txt
