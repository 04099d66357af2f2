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

# The final revision keeps the base revision's pins, which the walker's
# pins and the top follow: each goes where the base bank's pin placer put
# it, as the bank pin table records.
if {![info exists ::env(REVISION)] || $::env(REVISION) ne "final"} {
  set_io_pin_constraint -region "right:0-$half" -pin_names $pins
  return
}
set east [expr {[$die xMax] / double($dbu)}]
set table [open $::env(FLOW_DIR)/cls_walker/bank_pins.txt]
set placed 0
foreach line [split [read $table] "\n"] {
  if {[regexp {^(\S+) (M\d) ([\d.]+) ([\d.]+) ([\d.]+)$} $line -> name layer height width depth]} {
    place_pin -pin_name $name -layer $layer -location [list $east $height] -pin_size [list $width $depth] \
      -force_to_die_boundary
    incr placed
  }
}
close $table
if {$placed != [llength $pins]} {
  utl::error FLW 1007 "The bank pin table places $placed of [llength $pins] pins."
}
