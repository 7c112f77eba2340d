# Layout picture of the placed level

read_db $::env(BUILD_DIR)/3_place.odb

# Show cells, SRAMs and pins, without the grid's straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 640 $::env(BUILD_DIR)/3_place.png
