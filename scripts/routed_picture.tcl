# Routed layout picture

read_db $::env(DATABASE)

# Draw the wires and cells without the supply grid, and save the view
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
}
gui::show $view false
if {![file exists $::env(PICTURE)]} {
  puts "routed picture: no image written"
  exit 1
}
