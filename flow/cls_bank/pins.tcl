# PINS
# Every pin is on the east edge, which faces the walker in the unmirrored
# copy, and in the lower half of it, which is nearest the middle channel.
# The mirrored copies in the top turn the same edge to the walker.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {[$die yMax] / 2.0 / $dbu}]

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pins [$bterm getName]
  }
}
set_io_pin_constraint -region "right:0-$half" -pin_names $pins
