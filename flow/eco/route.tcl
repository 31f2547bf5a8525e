# ECO routing of the changed nets

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/eco/setup.tcl
source $flow_dir/eco/clock_hold.tcl

set ::clock_tree_built 1
open_stage eco_2_place
set block [ord::get_db_block]

# Read the cells that the patch added
set channel [open $reports/eco_new_cells.txt]
set new_names [split [string trim [read $channel]] \n]
close $channel

# Take the wires off every net that meets a new cell; every other net keeps
# its wiring
set changed [dict create]
foreach name $new_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set clock_nets 0
foreach net [dict values $changed] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route, $clock_nets of them clock nets"
set listing [open $reports/eco_routed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $listing $name
}
close $listing

# Route with every other clock net held
set held [hold_clock_nets $changed]
detailed_route \
  -output_drc $reports/eco_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
release_clock_nets $held
check_placement -verbose
save_stage
