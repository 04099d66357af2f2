# HOLD MARGIN AT GLOBAL ROUTE
# The tree stage repairs hold to HOLD_SLACK_MARGIN on placement parasitics.
# The repair after the global route is followed by no slew repair, and in
# bank-13 its delay cells at the input ports drove long wires (855 ps slew,
# setup -294.7 ps), so it keeps only GRT_HOLD_SLACK_MARGIN.
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)] && $::env(GRT_HOLD_SLACK_MARGIN) ne ""} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
