# GLOBAL ROUTE OF THE PLACED TOP
# Routes the placed top before the clock tree, only to measure congestion.
# The global router counts tracks by the layer pitch, so it does not see
# the M7 tracks that are left out of the grid. M7 therefore takes one third
# more reduction than the other layers, which leaves it two thirds of the
# capacity that they keep.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
write_guides $::env(RESULTS_DIR)/3_place.guide

# OUTLINES FOR THE PICTURES
set block [ord::get_db_block]
set boxes [open $::env(RESULTS_DIR)/3_place_outlines.txt w]
proc outline {file kind box} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
outline $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    outline $boxes macro [$inst getBBox]
  } elseif {![string match TAPCELL* [$master getName]]} {
    outline $boxes cell [$inst getBBox]
  }
}
close $boxes
