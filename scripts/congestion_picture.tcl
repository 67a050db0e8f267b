# Global routing congestion of a placed level as a picture
#
# The layout tool draws no pictures, so the open router routes the DEF again
# with the level's layers and adjustment, and its routing congestion heat
# map is saved as a PNG (0 to 100% of each gcell's capacity). Environment:
# CONGESTION_LEFS, CONGESTION_DEF, CONGESTION_LAYERS (M2-M5),
# CONGESTION_ADJUSTMENT, CONGESTION_ITERATIONS, CONGESTION_PNG and
# CONGESTION_WIDTH (pixels).

foreach lef $::env(CONGESTION_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal $::env(CONGESTION_LAYERS)
set_global_routing_layer_adjustment $::env(CONGESTION_LAYERS) $::env(CONGESTION_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_iterations $::env(CONGESTION_ITERATIONS)

# The heat map needs the viewer, which runs without a display here.
set picture {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing DisplayMin 0
  gui::set_heatmap Routing DisplayMax 100
  gui::set_heatmap Routing ShowLegend 1
  save_image -width $::env(CONGESTION_WIDTH) $::env(CONGESTION_PNG)
}
gui::show $picture false
