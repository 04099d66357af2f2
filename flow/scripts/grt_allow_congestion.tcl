# The flow's incremental global routes after each repair carry no
# -allow_congestion, so they stop (GRT-0116) on the overflow that the first
# route was allowed to leave for the detailed router. They get it here.
# With the repair skipped and no power recovery, nothing changes between
# the flow's last incremental pair, and an incremental route that ends with
# overflow leaves no routes for the parasitics that follow (EST-0005), so
# the pair is left out.
if {[info commands ::cls_global_route] eq ""} {
  rename ::global_route ::cls_global_route
  proc ::global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)} {
      utl::info FLW 971 "Incremental global route left out: no repair or power recovery runs between."
      return
    }
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::cls_global_route {*}$args]
  }
}
