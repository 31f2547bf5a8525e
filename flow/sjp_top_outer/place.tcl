# Outer-join ECO: placement of the new cells

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/sjp_top_outer/setup.tcl

set ::clock_tree_built 1
open_stage eco_1_netlist
set block [ord::get_db_block]

# Read the cells that the patch added
set channel [open $reports/eco_new_cells.txt]
set new_names [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set new_names $name 1
}
close $channel

# Lock every start cell, so that only new cells move into free sites
set locked 0
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
}
puts "eco: $locked start cells locked, [dict size $new_names] new cells to place"

# Legalize the new cells inside an incremental global route, which then
# routes every net that they touch
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Every new cell must stand placed
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco: $name is [$inst getPlacementStatus] after placement"
  }
}
report_stage
save_stage
