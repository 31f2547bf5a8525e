# Routing stage

source $::env(FLOW_DIR)/common/setup.tcl

set ::clock_tree_built 1
open_stage 4_cts
source $flow_dir/$block_name/clock.tcl

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Route globally, then repair on the routed estimate
global_route -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route in detail and fill
detailed_route \
  -output_drc $reports/5_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage
save_stage
