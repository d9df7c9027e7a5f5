# Layout picture

read_db $::env(IMAGE_ODB)

# Show cells, macros and pins without the grid and wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 0.3 $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
