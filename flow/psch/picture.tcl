# placement and grid pictures of a database, for the documents
read_db $::env(PICTURE_DB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_DIR)/placement.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_DIR)/grid.png

if {[[ord::get_db_block] getRows] ne ""} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_DIR)/density.png
}
exit
