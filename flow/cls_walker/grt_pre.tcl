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
