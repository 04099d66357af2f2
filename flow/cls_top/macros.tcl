# PARTITIONS
# The banks take the four corners of the core and the walker the column
# between them. Every copy turns its pin edge to the walker: bank 0 as
# drawn, bank 1 mirrored about y, bank 2 about x, bank 3 turned half round.

set channel 12.0
set channel_target 11.88   ;# 220 sites, leaving room for track snapping
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_left core_bottom core_right core_top

set banks {}
set walker NULL
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cls_bank   { lappend banks [$inst getName] }
    cls_walker { set walker $inst }
  }
}
if {[lsort $banks] ne {u_bank0 u_bank1 u_bank2 u_bank3} || $walker eq "NULL"} {
  utl::error FLW 941 "Expected u_bank0 to u_bank3 and one walker, found banks {$banks}."
}

set bank_height [expr {[[[$block findInst u_bank0] getMaster] getHeight] / $dbu}]
set walker_master [$walker getMaster]

# WALKER HEIGHT
# The walker's response pins of the north banks lie above the middle
# channel and those of the south banks below it.
set south_top -1e9
set north_bottom 1e9
foreach mterm [$walker_master getMTerms] {
  if {![regexp {^rsp_(valid|data)\[(\d+)\]$} [$mterm getName] -> field index]} {
    continue
  }
  set bank [expr {$field eq "valid" ? $index : $index / 66}]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {$bank >= 2} {
        set south_top [expr {max($south_top, [$shape yMax] / $dbu)}]
      } else {
        set north_bottom [expr {min($north_bottom, [$shape yMin] / $dbu)}]
      }
    }
  }
}

# PLACEMENT
# The banks stand against the core's west and east edges, so that no sliver
# of rows is left beside them, and the walker in the middle of the column
# between. Each channel is then measured from the placed edges.
set middle [expr {$core_bottom + $bank_height + $channel_target / 2.0}]
set bank_width [expr {[[[$block findInst u_bank0] getMaster] getWidth] / $dbu}]

proc placed_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# place_macro without -exact puts the pins of an R0 or MY copy on track. A
# copy mirrored about x cannot have both its M4 and its M6 pins on track,
# since the two grids' offsets differ by a quarter of their common pitch
# and mirroring doubles that. Such a copy is placed exactly with its M4
# pins on track, and its M6 pins land 8 nm off, within their 32 nm width;
# route_tracks.tcl adds M6 tracks through them. With the M6 pins on track instead,
# the router found no access point for the M4 pins 8 nm off (DRT-0073).
proc track_offset {inst layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  foreach iterm [$inst getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {$mpin ne "" && [[[lindex [$mpin getGeometry] 0] getTechLayer] getName] eq $layer_name} {
      set box [$iterm getBBox]
      return [list [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}] $step]
    }
  }
  utl::error FLW 949 "[$inst getName] has no pin on $layer_name."
}

proc place_mirrored {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
  set x [expr {floor($x / $site + 1e-6) * $site}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  # Of the four M4-aligned heights within one M6 pitch, take the one that
  # brings the M6 pins closest to their tracks.
  set inst [$block findInst $name]
  lassign [track_offset $inst M4] offset step
  lassign [$inst getLocation] left base
  set best ""
  for {set shift 0} {$shift < 4} {incr shift} {
    set bottom [expr {$base + ($step - $offset) % $step + $shift * $step}]
    $inst setPlacementStatus PLACED
    $inst setLocation $left $bottom
    lassign [track_offset $inst M6] m6_offset m6_step
    set miss [expr {min($m6_offset, $m6_step - $m6_offset)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $bottom $miss]
    }
  }
  $inst setLocation $left [lindex $best 0]
  $inst setPlacementStatus LOCKED
  utl::warn FLW 948 [format "%s %s has its M4 pins on track and its M6 pins %.0f nm off." \
    $name $orientation [expr {[lindex $best 1] * 1000.0 / $dbu}]]
}

place_mirrored u_bank2 $core_left $core_bottom MX
place_macro -macro_name u_bank0 -location [list $core_left [expr {$middle + $channel_target / 2.0}]] -orientation R0
set west [expr {max([lindex [placed_box u_bank2] 2], [lindex [placed_box u_bank0] 2])}]

place_mirrored u_bank3 [expr {$core_right - $bank_width}] $core_bottom R180
place_macro -macro_name u_bank1 -location [list [expr {$core_right - $bank_width}] \
  [expr {$middle + $channel_target / 2.0}]] -orientation MY
set east [expr {min([lindex [placed_box u_bank3] 0], [lindex [placed_box u_bank1] 0])}]

# The walker's pins stand at the heights of the bank pins that they face
# (its pins.tcl), so its bank 0 response valid pin is set level with bank
# 0's, and every other bank-facing pin then meets its own.
set bank_box [[[$block findInst u_bank0] findITerm rsp_valid] getBBox]
set bank_pin_y [expr {([$bank_box yMin] + [$bank_box yMax]) / 2.0 / $dbu}]
set walker_pin [lindex [[$walker_master findMTerm {rsp_valid[0]}] getMPins] 0]
set walker_pin_box [lindex [$walker_pin getGeometry] 0]
set walker_bottom [expr {$bank_pin_y - ([$walker_pin_box yMin] + [$walker_pin_box yMax]) / 2.0 / $dbu}]
if {$walker_bottom + $north_bottom < $middle + $channel_target / 2.0} {
  utl::error FLW 1006 [format "Walker response pins of the north banks reach down to %.2f um, into the middle channel." \
    [expr {$walker_bottom + $north_bottom}]]
}
if {$walker_bottom + $south_top > $middle - $channel_target / 2.0} {
  utl::error FLW 942 [format "Walker response pins of the south banks reach %.2f um, into the middle channel." \
    [expr {$walker_bottom + $south_top}]]
}
set walker_width [expr {[$walker_master getWidth] / $dbu}]
place_macro -macro_name [$walker getName] \
  -location [list [expr {($west + $east - $walker_width) / 2.0}] $walker_bottom] -orientation R0
set walker_box [placed_box [$walker getName]]

foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set bounds($name) [placed_box $name]
}
set bounds(walker) $walker_box

# CHANNELS
set gaps [list \
  west_north [expr {[lindex $bounds(walker) 0] - [lindex $bounds(u_bank0) 2]}] \
  west_south [expr {[lindex $bounds(walker) 0] - [lindex $bounds(u_bank2) 2]}] \
  east_north [expr {[lindex $bounds(u_bank1) 0] - [lindex $bounds(walker) 2]}] \
  east_south [expr {[lindex $bounds(u_bank3) 0] - [lindex $bounds(walker) 2]}] \
  middle_west [expr {[lindex $bounds(u_bank0) 1] - [lindex $bounds(u_bank2) 3]}] \
  middle_east [expr {[lindex $bounds(u_bank1) 1] - [lindex $bounds(u_bank3) 3]}]]
dict for {name gap} $gaps {
  utl::info FLW 943 [format "Channel %s is %.3f um wide." $name $gap]
  if {$gap > $channel + 1e-6 || $gap <= 0} {
    utl::error FLW 944 [format "Channel %s is %.3f um, outside (0, %.1f]." $name $gap $channel]
  }
}
foreach name [array names bounds] {
  lassign $bounds($name) left bottom right top
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    utl::error FLW 945 "$name at {$bounds($name)} lies outside the core {$core_box}."
  }
}
