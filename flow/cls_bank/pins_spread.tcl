# PIN SPREAD
# Sourced by pins.tcl after the pin placer, in the base revision.
# The placer packed the 447 request data pins within 28 um of the east edge,
# next to the request registers, and the top's fan-out registers facing them
# in the channel then took every track of that band: top-20 left 211 router
# violations there at bank 3. Every pin is placed again at an even pitch over
# the band from PIN_BAND_LOW to PIN_BAND_HIGH um above the bank's south edge,
# in the order that the placer gave them, on M4 and M6 by turns:
#
# * the walker-facing pins (request valids and data, credits and responses)
#   take the lower part of the band, so that the walker's copies of them
#   stay above its register file tier, which ends 29.1 um above its south
#   edge, 52.3 um below the middle channel,
# * the configuration, event, scan, clock and reset pins, which the top
#   takes to its region under the walker, take the upper part.
#
# The final revision takes its pins from the bank pin table instead (pins.tcl).

namespace eval pin_spread {
  variable low 0.8
  variable high 62.0
  variable layers {M4 M6}
}

proc pin_spread::walker_facing {name} {
  return [regexp {^(req_valid|req_data|crd_return|rsp_valid|rsp_data)(\[\d+\])?$} $name]
}

proc pin_spread::snap {grid target} {
  set index [lsearch -sorted -integer -bisect $grid $target]
  set best [lindex $grid [expr {max($index, 0)}]]
  set next [lindex $grid [expr {$index + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} {
    set best $next
  }
  return $best
}

proc pin_spread::run {} {
  variable low
  variable high
  variable layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set east [expr {[$die xMax] / double($dbu)}]

  foreach layer $layers {
    set grid($layer) [lsort -integer -unique [[$block findTrackGrid [$tech findLayer $layer]] getGridY]]
  }

  # Placer order, walker-facing pins first.
  set facing {}
  set others {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      utl::error FLW 1017 "Pin $name has [llength $pins] shapes after the pin placer."
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      utl::error FLW 1018 "Pin $name is on $layer, not on [join $layers { or }]."
    }
    set size($layer) [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    set row [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[walker_facing $name]} {
      lappend facing $row
    } else {
      lappend others $row
    }
  }
  set order {}
  foreach group [list $facing $others] {
    foreach row [lsort -integer -index 1 [lsort -dictionary -index 0 $group]] {
      lappend order [lindex $row 0]
    }
  }
  foreach layer $layers {
    if {![info exists size($layer)]} {
      utl::error FLW 1019 "The pin placer put no pin on $layer, so its pin size is unknown."
    }
  }

  set count [llength $order]
  set pitch [expr {($high - $low) / $count}]
  set taken [dict create]
  set index 0
  foreach name $order {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {round(($low + ($index + 0.5) * $pitch) * $dbu)}]
    set y [snap $grid($layer) $target]
    if {[dict exists $taken "$layer $y"]} {
      utl::error FLW 1020 "$name lands on $layer at [expr {$y / double($dbu)}] um, already taken by [dict get $taken "$layer $y"]."
    }
    dict set taken "$layer $y" $name
    place_pin -pin_name $name -layer $layer -location [list $east [expr {$y / double($dbu)}]] \
      -pin_size $size($layer) -force_to_die_boundary
    incr index
  }
  utl::info FLW 1021 [format "%d pins spread over %.1f to %.1f um at %.4f um, %d walker-facing below %.1f um." \
    $count $low $high $pitch [llength $facing] [expr {$low + [llength $facing] * $pitch}]]
}

pin_spread::run
