# Placement picture, 800 pixels wide, with the RUDY congestion estimate
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set view [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Misc/Scale bar} visible true" \
  "gui::set_display_controls {Heat Maps/Estimated Congestion (RUDY)} visible true" \
  "save_image -width 800 $::env(PLACE_IMAGE)"] "\n"]
gui::show $view false
