# ======================================================================
# congestion_map.tcl
# Global-route congestion map of a placed stage
# ======================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The flow's layers and capacity (flow/global_route_pre.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M5-M6
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion

# One map a direction, in 2.7 um cells so that the band edges show
foreach direction {Vertical Horizontal} {
  gui::set_heatmap Routing Direction $direction
  gui::set_heatmap Routing GridX 2.7
  gui::set_heatmap Routing GridY 2.7
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(OUT_PREFIX)_[string tolower $direction].png
  gui::dump_heatmap Routing $::env(OUT_PREFIX)_[string tolower $direction].csv
}
