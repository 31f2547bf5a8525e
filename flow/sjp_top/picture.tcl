# Top layout picture

foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(BLOCK_DIR)/$::env(STAGE).def

# Draw cells, regions and signal wires without the supply nets. The area
# is given because save_image fails on this die without it, and the
# resolution because standard cells are not drawn below about 3 pixels.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 2.0
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -area $area -resolution 0.15 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
