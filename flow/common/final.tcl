# Final stage

source $::env(FLOW_DIR)/common/setup.tcl

set ::clock_tree_built 1
open_stage 5_route

# Time on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $block_dir/6_final.spef
check_constraints
report_stage
report_clock_skew > $reports/6_final.clock.txt
report_clock_latency >> $reports/6_final.clock.txt
check_supplies {VDD VSS}
save_stage
