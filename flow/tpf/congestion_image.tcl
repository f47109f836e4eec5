gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1200 $::env(TPF_OUT)/congestion.png

# Usage against capacity in each gcell, one file a routing layer, for the
# per-layer table and picture (scripts/congestion_layers.py).
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(TPF_OUT)/heat_$layer.csv
}
gui::hide
