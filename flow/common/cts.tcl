# Clock tree stage

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl

open_stage 3_place
source $flow_dir/common/spares.tcl
source $flow_dir/$block_name/clock.tcl

# Take the SRAM clock pins off the clock net, so that the tree builder puts
# them on the register tree and not on a macro tree of their own
set sram_clocks {}
foreach sram [find_macros $::env(SRAM_MASTER)] {
  set pin [$sram findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

tool_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options

# Drive each SRAM clock pin by a buffer of its own, beside the pin, from the
# net that feeds the nearest leaf of the ungated tree: the SRAM then has as
# many stages as its registers, and its 25 fF pin loads no register's leaf.
set leaves [ungated_leaf_nets [[[ord::get_db_block] findBTerm $clock_port] getNet]]
set index 0
foreach pin $sram_clocks {
  hang_clock_pin $pin $leaves $sram_clock_buffer sram_clock_$index
  incr index
}

# Spare flops onto leaves chosen by arrival
spare_flops_by_arrival $spare_clock_window $spare_clock_reach $spare_excluded_roots
detailed_placement

# Regroup the scan hops by the leaves of the tree just built
scan_group_by_leaf

# Time behind the tree, with the port budgets at the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.clock.txt
report_clock_min_period >> $reports/4_cts.clock.txt

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
remove_dead_buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_stage
save_stage
