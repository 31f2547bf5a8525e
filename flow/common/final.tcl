# Final stage

source $::env(FLOW_DIR)/common/setup.tcl

set ::clock_tree_built 1
open_stage 5_3_eco
check_supplies {VDD VSS}

# Save before extraction, which drops the router's patches
save_stage

# Time each corner on the written parasitics, as sign-off reads them
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $block_dir/6_final.spef
if {[llength $::env(CORNERS)] > 1} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $block_dir/6_final.spef
  }
} else {
  read_spef $block_dir/6_final.spef
}
check_constraints
report_stage
report_clock_skew > $reports/6_final.clock.txt
report_clock_latency >> $reports/6_final.clock.txt
