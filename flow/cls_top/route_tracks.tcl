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
set low 1e12
set high -1e12
foreach name {u_bank2 u_bank3} {
  foreach iterm [[$block findInst $name] getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {$mpin eq "" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[[lindex [$mpin getGeometry] 0] getTechLayer] getName] ne "M6"} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
}
if {$high < $low} {
  utl::error FLW 1005 "The south banks have no M6 signal pins."
}
# 24 nm from the die edge, 8 nm above the stock M6 tracks, as the pins
set origin [expr {round(0.024 * $dbu)}]
set first [expr {$origin + int(($low - $origin) / $pitch) * $pitch}]
set last [expr {$high + $pitch}]
[$block findTrackGrid $m6] addGridPatternY $first [expr {($last - $first) / $pitch + 1}] $pitch

source $::env(FLOW_DIR)/scripts/grt_allow_congestion.tcl
source $::env(FLOW_DIR)/scripts/grt_hold_margin.tcl
