gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1200 $::env(TPF_OUT)/congestion.png
gui::hide
