# Detailed routing stage

source $::env(FLOW_DIR)/common/setup.tcl

set ::clock_tree_built 1
open_stage 5_1_grt

detailed_route \
  -output_drc $reports/5_2_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
check_placement -verbose
save_stage
