read_db $::env(IMAGE_DB)

# Display controls work only inside the GUI, which runs this block off screen and returns.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  save_image -resolution 0.08 $::env(IMAGE_FILE)
} false
