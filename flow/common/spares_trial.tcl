# Trial placement for the spare clusters

source $::env(FLOW_DIR)/common/setup.tcl

open_stage 2_floorplan_trial

# Place and repair as the placement stages do
global_placement -timing_driven -density $place_density
buffer_logic_ports $port_buffer
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Write the centre of every standard cell
set channel [open $::env(SPARE_TRIAL).points w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED FIRM} || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}] [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu]}]]
}
close $channel
