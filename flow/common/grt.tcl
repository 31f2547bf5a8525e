# Global routing stage

source $::env(FLOW_DIR)/common/setup.tcl

set ::clock_tree_built 1
open_stage 4_cts

# Route globally; an overflow stops the stage
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt

# Repair on the routed estimate, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
remove_dead_buffers
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
check_constraints
report_stage
save_stage
