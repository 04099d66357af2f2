# MIRRORED BANK PINS
# The south banks are mirrored about x, so their M6 pins stand 8 nm above
# the M6 tracks (macros.tcl). Without a track through them the detailed
# router found no path into them (DRT-0255), so a second M6 pattern runs
# through them over the height of their pins, up to the middle channel. It
# is added only now: the pin placer takes the slots of every pattern from
# the last one's origin, and put the key pins 8 nm off as well.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round(0.064 * $dbu)}]
set first [expr {round(0.024 * $dbu) + 780 * $pitch}]
set last [expr {round(98.7 * $dbu)}]
[$block findTrackGrid $m6] addGridPatternY $first [expr {($last - $first) / $pitch + 1}] $pitch

source $::env(FLOW_DIR)/scripts/grt_allow_congestion.tcl
source $::env(FLOW_DIR)/scripts/grt_hold_margin.tcl
