# WIRE CAPACITANCE OF THE WALKER'S ESTIMATES
# The walker's layer parasitics (LAYER_PARASITICS_FILE), read by every
# stage that loads the design, from the floorplan on: the platform's layer
# and wire RC, with each capacitance per um times CLS_WIRE_CAP_SCALE.
# Signoff's extraction of walker-25 read the wire capacitance of the nets of
# 5 to 40 fF at 1.18 to 1.19 times the global route's estimate on the
# platform's values (median; 1.30 at the 90th percentile), and the worst
# path's nets at 1.26 to 1.34 times, so a path that the repair after the
# global route had left at +20 ps read -51.9 ps once routed. walker-26,
# which scaled the global route's estimate alone, read -25.1 ps after that
# repair and -27.0 ps routed. Placement and the tree now read the same
# loads, so that their repairs see the wires that signoff extracts.
# The floorplan's repair sees no placed wires, so the factor changes
# nothing there. The resistances are the platform's.
if {![info exists ::env(CLS_WIRE_CAP_SCALE)] || ![string is double -strict $::env(CLS_WIRE_CAP_SCALE)]} {
  utl::error FLW 1078 "CLS_WIRE_CAP_SCALE must be a number for the walker's layer parasitics."
}
set ::cls_cap_scale $::env(CLS_WIRE_CAP_SCALE)
set ::cls_cap_scaled 0
foreach command {set_layer_rc set_wire_rc} {
  rename ::$command ::cls_$command
  proc ::$command {args} [string map [list @CMD@ $command] {
    set index [lsearch -exact $args -capacitance]
    if {$index >= 0} {
      set value [lindex $args [expr {$index + 1}]]
      lset args [expr {$index + 1}] [expr {$value * $::cls_cap_scale}]
      incr ::cls_cap_scaled
    }
    ::cls_@CMD@ {*}$args
  }]
}
set cls_rc_status [catch {source $::env(PLATFORM_DIR)/setRC.tcl} cls_rc_message]
foreach command {set_layer_rc set_wire_rc} {
  rename ::$command {}
  rename ::cls_$command ::$command
}
if {$cls_rc_status} {
  utl::error FLW 1079 "The platform's RC settings failed: $cls_rc_message"
}
if {$::cls_cap_scaled == 0} {
  utl::error FLW 1076 "CLS_WIRE_CAP_SCALE: no capacitance found in the platform's RC settings."
}
utl::info FLW 1077 "CLS_WIRE_CAP_SCALE: $::cls_cap_scaled layer and wire capacitances times $::cls_cap_scale."
