read_db $::env(IMAGE_DB)

# Cells and macros only, without wires or supply straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution 0.3 $::env(IMAGE_FILE)
