# The walker's global route: overflow goes on to the detailed router, and
# the repair after the route keeps the global-route hold margin.
source $::env(FLOW_DIR)/scripts/grt_allow_congestion.tcl
source $::env(FLOW_DIR)/scripts/grt_hold_margin.tcl

# LEGALIZATION AFTER THE REPAIR
# In walker-15 the repair put one buffer (wire18681) of a long net where no
# free site lay within the default search window (DPL-0036), and the stage
# stopped. A failed legalization is tried once more with a window of 100 um.
if {[info commands ::cls_detailed_placement] eq ""} {
  rename ::detailed_placement ::cls_detailed_placement
  proc ::detailed_placement {args} {
    if {[catch {uplevel 1 [list ::cls_detailed_placement {*}$args]} message]} {
      utl::warn FLW 972 "Detailed placement failed ($message), tried again with a 100 um window."
      uplevel 1 [list ::cls_detailed_placement -max_displacement {100 100} {*}$args]
    }
  }
}

# ESTIMATE CORRELATION
# The repair after the global route reads wire loads from the guides and
# the platform's layer RC, which came out low against signoff's extraction
# of the routed walker: on walker-25, the extracted wire capacitance of the
# nets of 5 to 40 fF was 1.18 to 1.19 times the estimate (median; 1.30 at
# the 90th percentile), and the worst path's nets 1.26 to 1.34 times, so a
# path that the repair left at +20 ps read -51.9 ps once routed. Where
# CLS_ROUTE_CAP_SCALE is set, the layers' and wires' capacitance per um is
# the platform's times that factor for this stage.
if {[info exists ::env(CLS_ROUTE_CAP_SCALE)] && $::env(CLS_ROUTE_CAP_SCALE) ne ""} {
  set ::cls_cap_scale $::env(CLS_ROUTE_CAP_SCALE)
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
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command {}
    rename ::cls_$command ::$command
  }
  if {$::cls_cap_scaled == 0} {
    utl::error FLW 1076 "CLS_ROUTE_CAP_SCALE: no capacitance found in the platform's RC settings."
  }
  utl::info FLW 1077 "CLS_ROUTE_CAP_SCALE: $::cls_cap_scaled layer and wire capacitances times $::cls_cap_scale for the global route's repair."
}
