# Coosa-BRC congestion map

# Routes a stage's DEF globally again, without repair, and draws the
# router's congestion over the cells, so that a floorplan can be judged
# before detailed routing

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Route as the flow's global routing stage does
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -congestion_report_file [file rootname $::env(PICTURE)].rpt -verbose

# Draw the routing congestion heat map over the cells, without wires. The
# graphical mode writes no picture without an area.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing [file rootname $::env(PICTURE)].csv
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) -area [ord::get_die_area] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
