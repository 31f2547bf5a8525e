# Stage timing in one mode

source $::env(FLOW_DIR)/common/setup.tcl

set mode $::env(JUDGE_MODE)
set judged $::env(JUDGE_STAGE)
set ::clock_tree_built [expr {![string match {[23]_*} $judged]}]
read_timing_views
read_db $block_dir/$judged.odb
read_checked_sdc constraints/$block_name.$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[string match {[56]_*} $judged] && $judged ne "5_1_grt"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$judged eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Write the figures of each corner and the worst paths
set ::stage $judged.$mode
report_corners
set file $reports/$judged.$mode.paths.txt
report_checks -path_delay max -group_path_count 40 -unique_paths_to_endpoint -sort_by_slack -format summary -digits 1 > $file
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack -format summary -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
puts "judge: $reports/$judged.$mode.corners.txt and $file"
