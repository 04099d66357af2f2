# The walker's global route: overflow goes on to the detailed router, and
# the repair after the route keeps the global-route hold margin.
source $::env(FLOW_DIR)/scripts/grt_allow_congestion.tcl
source $::env(FLOW_DIR)/scripts/grt_hold_margin.tcl
