# Congestion map image

# Runs in the GUI after global routing, with the router's data in the session.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -width 800 $::env(REPORTS_DIR)/congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
