# Placement stage

source $::env(FLOW_DIR)/common/setup.tcl

open_stage 3_1_gplace

# Buffer the ports that meet logic
buffer_logic_ports $port_buffer

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
remove_dead_buffers
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_stage
save_stage

# Estimate congestion on global routes; the routes are not kept
global_route -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt -verbose
