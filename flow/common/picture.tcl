# Layout picture

foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(BLOCK_DIR)/$::env(STAGE).def

# Draw cells and signal wires without the supply nets
proc draw_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit
  save_image -width 1600 $::env(PICTURE)
}
gui::show draw_picture false
puts "picture: $::env(PICTURE)"
