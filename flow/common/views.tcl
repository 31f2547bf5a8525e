# Block views for the level above

source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_timing_views
read_db $block_dir/6_final.odb
read_checked_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the timing model of this corner alone, so that no other corner's delays enter it
write_timing_model -library_name ${block_name}_$corner $block_dir/abstract/${block_name}_$corner.lib
puts "views: $corner"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/abstract/$block_name.lef
  source $flow_dir/common/clock_insertion.tcl
}
