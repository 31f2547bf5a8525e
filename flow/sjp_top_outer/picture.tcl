# ECO layout picture

foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(BLOCK_DIR)/$::env(STAGE).def

# Draw the top as its own picture does, with the cells that the patch added
# highlighted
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
foreach name {u_apb.command_join* u_control.join_inner* u_control.seed_join*} {
  select -type Inst -name $name -highlight 1
}
save_image -area $area -resolution 0.15 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
