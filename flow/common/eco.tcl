# ECO stage

source $::env(FLOW_DIR)/common/setup.tcl

set ::clock_tree_built 1
if {[info exists eco_input_hold_margin]} {
  set ::sdc_input_hold_margin $eco_input_hold_margin
}
open_stage 5_2_route

# Time the routed design on extracted wires
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}
extract_for_timing
set ::stage 5_3_eco_before
report_corners
set ::stage 5_3_eco

# Note where every cell stands, to find what the edits add or move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# Apply the block's edits
global_route -start_incremental
source $flow_dir/$block_name/eco.tcl
remove_dead_buffers
detailed_placement
global_route -end_incremental

# Route again every net of a cell that is new, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"
if {[dict size $touched] > 0} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route \
    -output_drc $reports/5_3_eco.drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
}

# Fill the rows and join every supply pin
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_for_timing
report_stage
save_stage
