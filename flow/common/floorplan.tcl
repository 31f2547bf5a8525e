# Floorplan stage

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl

read_views
read_timing_views
read_verilog $block_dir/1_synth.v
link_design $block_name
read_constraints

# Outline, rows and macros
source $flow_dir/$block_name/floorplan.tcl
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
check_macros

# Taps, by the platform's rule
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $sram_row_halo \
  -halo_width_y $sram_end_halo

# Power grid
source $flow_dir/$block_name/pdn.tcl
pdngen

# Ports, by the block's own script where it has one
if {[file exists $flow_dir/$block_name/pins.tcl]} {
  source $flow_dir/$block_name/pins.tcl
} else {
  source $flow_dir/common/ports.tcl
  place_ports
}

# Scan flops
scan_swap

# Spare clusters, fixed where the cells will be
insert_spares
global_connect
check_supplies {VDD VSS}

report_utilization
save_stage
