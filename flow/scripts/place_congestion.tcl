# GLOBAL ROUTE OF THE PLACED DATABASE
# Routes the placed partition before the clock tree, only to measure
# congestion. The stock stage settings apply: M2 to MAX_ROUTING_LAYER for
# signals, M4 up for the clock, a 0.25 adjustment on every layer. The router
# stops after 20 passes on overflow, so that a congested partition reports its
# overflow instead of running for an hour.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_iterations 20 \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
write_guides $::env(RESULTS_DIR)/3_place.guide
