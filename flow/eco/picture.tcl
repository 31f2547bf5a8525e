# ECO layout picture

foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(BLOCK_DIR)/$::env(STAGE).def

# Draw the top as its own picture does, with the cells that the ECO added
# highlighted and its new registers in a second colour
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 2.0
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Regions" visible true
select -type Inst -name eco_* -highlight 0

# Read the registers that the netlist step added from its report
set channel [open $::env(BLOCK_DIR)/reports/eco_netlist.txt]
foreach line [split [read $channel] \n] {
  set words [split $line " "]
  if {[lindex $words 0] eq "register"} {
    select -type Inst -name [lindex $words 1] -highlight 1
  }
}
close $channel
save_image -area $area -resolution 0.15 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
