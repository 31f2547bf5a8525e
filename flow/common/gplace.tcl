# Global placement stage

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl

open_stage 2_floorplan
check_macros
check_supplies {VDD VSS}

# Place for timing, then stitch the chains by where the flops landed
global_placement -timing_driven -density $place_density
if {[file exists $flow_dir/$block_name/scan.tcl]} {
  source $flow_dir/$block_name/scan.tcl
} else {
  scan_stitch $scan_chains $scan_column_width $scan_out_buffer
}

estimate_parasitics -placement
check_constraints
report_stage
save_stage
