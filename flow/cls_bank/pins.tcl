# PINS
# Every pin is on the east edge, which faces the walker in the unmirrored
# copy, in the band of it nearest the middle channel.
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

# In the base revision the pin placer orders the pins along the lower half
# of the edge, and pins_spread.tcl then spreads them over the pin band at an
# even pitch. The flow's own pin placer, which runs after this script,
# leaves the placed pins where they are.
if {![info exists ::env(REVISION)] || $::env(REVISION) ne "final"} {
  set_io_pin_constraint -region "right:0-$half" -pin_names $pins
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
  clear_io_pin_constraints
  source $::env(FLOW_DIR)/cls_bank/pins_spread.tcl
  return
}

# The final revision keeps the base revision's pins, which the walker's
# pins and the top follow: each goes where the base revision placed it, as
# the bank pin table records.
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
