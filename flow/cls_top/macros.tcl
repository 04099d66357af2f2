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

set bank_master [[$block findInst u_bank0] getMaster]
set walker_master [$walker getMaster]
set bank_width [expr {[$bank_master getWidth] / $dbu}]
set bank_height [expr {[$bank_master getHeight] / $dbu}]
set walker_width [expr {[$walker_master getWidth] / $dbu}]
set walker_height [expr {[$walker_master getHeight] / $dbu}]

# WALKER HEIGHT
# The walker's response pins of the north banks start above the middle
# channel and those of the south banks end below it, so the midpoint between
# the two groups goes on the channel's centre line.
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
if {$south_top >= $north_bottom} {
  utl::error FLW 942 "Walker response pins of the south banks reach $south_top um, above those of the north banks at $north_bottom um."
}
set walker_centre [expr {($south_top + $north_bottom) / 2.0}]

# PLACEMENT
# Each partition is placed from the measured edge of the one before it, so
# that track snapping cannot widen a channel unseen.
set middle [expr {$core_bottom + $bank_height + $channel_target / 2.0}]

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
# pins on track, and its M6 pins land 8 nm off, within their 32 nm width.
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
  set x [expr {ceil($x / $site - 1e-6) * $site}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  set inst [$block findInst $name]
  lassign [track_offset $inst M4] offset step
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] [expr {[$box yMin] + ($step - $offset) % $step}]
  $inst setPlacementStatus LOCKED

  lassign [track_offset $inst M6] offset step
  set miss [expr {min($offset, $step - $offset)}]
  utl::warn FLW 948 [format "%s %s has its M4 pins on track and its M6 pins %.0f nm off." \
    $name $orientation [expr {$miss * 1000.0 / $dbu}]]
}

place_mirrored u_bank2 $core_left $core_bottom MX
place_macro -macro_name u_bank0 -location [list $core_left [expr {$middle + $channel_target / 2.0}]] -orientation R0
set west [expr {max([lindex [placed_box u_bank2] 2], [lindex [placed_box u_bank0] 2])}]

place_macro -macro_name [$walker getName] \
  -location [list [expr {$west + $channel_target}] [expr {$middle - $walker_centre}]] -orientation R0
set walker_box [placed_box [$walker getName]]
set east [expr {[lindex $walker_box 2] + $channel_target}]

place_mirrored u_bank3 $east $core_bottom R180
place_macro -macro_name u_bank1 -location [list $east [expr {$middle + $channel_target / 2.0}]] -orientation MY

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

# TOP REGIONS
# Each group of the top's own logic is held to the region that the data flow
# gives it. The regions are inclusive, so repair buffers may share them.
proc add_region {name region_box pattern} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $region_box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 946 "Region $name matches no instance of $pattern."
  }
  utl::info FLW 947 [format "Region %s holds %d instances in {%.2f %.2f %.2f %.2f}." $name $members {*}$region_box]
}

proc group_area {pattern} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Fan-out and return registers of each bank, in the channel segment that
# faces it, over the height that the bank and the walker share.
foreach {bank side} {0 west 1 east 2 west 3 east} {
  lassign $bounds(u_bank$bank) bank_left bank_bottom bank_right bank_top
  lassign $bounds(walker) walker_left walker_bottom walker_right walker_top
  if {$side eq "west"} {
    set left $bank_right
    set right $walker_left
  } else {
    set left $walker_right
    set right $bank_left
  }
  add_region bank${bank}_channel \
    [list $left [expr {max($bank_bottom, $walker_bottom)}] $right [expr {min($bank_top, $walker_top)}]] \
    "^u_(fanout|return)$bank\\."
}

# Key and result slices at the mouths of the middle channel, each as long
# as its cells need at half the channel's rows.
set slice_density 0.5
set middle_bottom [expr {max([lindex $bounds(u_bank2) 3], [lindex $bounds(u_bank3) 3])}]
set middle_top [expr {min([lindex $bounds(u_bank0) 1], [lindex $bounds(u_bank1) 1])}]
set middle_height [expr {$middle_top - $middle_bottom - 2 * $::env(MACRO_ROWS_HALO_Y)}]
foreach {slice side} {key west result east} {
  set pattern "^u_${slice}_slice\\."
  set length [expr {max(10.0, [group_area $pattern] / $slice_density / $middle_height)}]
  if {$side eq "west"} {
    set region_box [list $core_left $middle_bottom [expr {$core_left + $length}] $middle_top]
  } else {
    set region_box [list [expr {$core_right - $length}] $middle_bottom $core_right $middle_top]
  }
  add_region ${slice}_slice $region_box $pattern
}

# AXI4-Lite slave, configuration master, error counters and the reset
# pipeline under the walker, between the south banks.
add_region under_walker \
  [list [lindex $bounds(u_bank2) 2] $core_bottom [lindex $bounds(u_bank3) 0] [lindex $bounds(walker) 1]] \
  {^u_(axi|config|errors|reset)\.}
