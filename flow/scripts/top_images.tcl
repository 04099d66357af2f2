# PICTURES OF THE PLACED TOP
# Run by openroad -gui with QT_QPA_PLATFORM=offscreen. The congestion map is
# the global router's own heat map, so the route is made in this session
# with the settings of the congestion stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set width 1600
set resolution [expr {[ord::dbu_to_microns [[ord::get_db_block] getBBox] getDX]] / $width}]

# PLACEMENT
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(TOP_PLACED_IMAGE)

# CONGESTION
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion

gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $resolution $::env(TOP_CONGESTION_IMAGE)
