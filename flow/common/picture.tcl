# Layout picture

foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(BLOCK_DIR)/$::env(STAGE).def

# Draw cells and signal wires without the supply nets. The area must be
# given, or save_image fails, and standard cells need about 0.15 um a
# pixel to be drawn at all.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu) - 1.0}] [expr {[$die yMin] / double($dbu) - 1.0}] \
  [expr {[$die xMax] / double($dbu) + 1.0}] [expr {[$die yMax] / double($dbu) + 1.0}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area $area -resolution 0.15 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
