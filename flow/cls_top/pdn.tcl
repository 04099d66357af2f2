# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# Every stack from M9 lands on M7 with one column of cuts, which blocks the
# M7 track on either side of it. The M9 straps are centred between the two
# signal tracks of a group of three, so no landing reaches a track kept for
# chip nets. The pitch is 56 groups of 0.192 um, and pdngen centres the
# straps at the core edge plus the offset plus multiples of half the pitch,
# 0.048 um past the start of a group.
#
# The cut column sits in the middle of the overlap of strap and pin, so a
# strap across the end of a partition's M6 pins can put it on a kept track.
# An offset 22 groups past 0.12 leaves every pin end of the placed
# partitions between two straps, the walker's east end by only 34 nm.
set pitch 10.752
set width 1.6
set spacing [expr {$pitch / 2 - $width}]
set offset 4.344   ;# no M9 strap across a partition's pin ends

# TOP GRID
# Rails and M5/M6 straps as in the partitions, cut back wherever a partition
# stands, so they cover only the channels and the region under the walker.
# M9 runs over the whole die and is the block's pin layer. M8 is parallel
# to the M6 straps, so those rise to M9 by stacks where an M9 strap crosses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The wide V6 rule cuts bars that no single column holds, so it is left out.
# The cut pitch keeps V6 cuts 52 nm apart and V8 cuts 74 nm.
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 1 \
  -dont_use_vias M7_M6widePWR1p152

# M8 GRID
# A grid of its own, since pdngen cannot repair the top grid's channels
# with M8 above M6 and parallel to it. pdngen keeps it off the partitions,
# where it would stand in the way of the stacks.
#
# Its straps keep to the 5.4 um pitch of the M6 straps and stand in the
# middle of the gaps between their pairs. Where an M8 strap lay over an M6
# strap under an M9 strap, the stack from M6 and the M8 grid's own cuts
# both put V8 cuts there, 37 to 57 nm apart (top-11: 260 V8.S.1-2 markers
# in the channels at y = 104 and 206 um).
set m8_pitch 10.8
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $width -spacing [expr {$m8_pitch / 2 - $width}] \
  -pitch $m8_pitch -offset 3.0
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# Every partition has its supply pins on its M6 straps. The same stacks drop
# onto them from each M9 strap that crosses the partition.
#
# M8 straps run over the partitions as well, so current spreads from the M9
# straps that carry the feeds to every M9 strap and its stacks. They carry
# V8 cuts only, so no M7 track is used. Each stands in the middle of a gap
# between two M6 pairs, clear of the stacks' M8 pads, and the pairs' phase
# differs between the north banks, the mirrored south banks and the walker,
# so every partition gets a grid of its own with the offset read from its
# lowest M6 pin pair. Only the gaps between two of its own pairs get a
# strap, because the top's M6 pairs along the die edge overlap the south
# and north bank outlines and their stacks would be dropped.
#
# 2.0 um is the widest M8 that needs no second cut, and it leaves 1.36 um
# to the pads. pdngen drops a stack whose M8 pad is closer than 1.0 um to
# a strap of this width.
set m8_width 2.0
set m6_pitch 5.4

proc pair_gap_offset {inst m6_pitch} {
  set ymin [[$inst getBBox] yMin]
  set pair_top {}
  set pairs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set master [$inst getMaster]
    set lowest {}
    set count 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        incr count
        # top edge of the pin box on the die
        if {[$inst getOrient] in {MX R180}} {
          set top [expr {$ymin + [$master getHeight] - [$box yMin]}]
        } else {
          set top [expr {$ymin + [$box yMax]}]
        }
        if {$lowest eq "" || $top < $lowest} {
          set lowest $top
        }
      }
    }
    if {$pair_top eq "" || $lowest > $pair_top} {
      set pair_top $lowest
    }
    set pairs $count
  }
  if {$pair_top eq ""} {
    utl::error PDN 9001 "[$inst getName] has no M6 supply pins"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pair_top [expr {double($pair_top) / $dbu}]
  set pair_gap [expr {$m6_pitch - 2 * 0.288 - 0.096}]
  set centre [expr {$pair_top + $pair_gap / 2}]
  # pdngen counts a VDD and VSS strap together
  return [list [expr {$centre - double($ymin) / $dbu}] [expr {($pairs - 1) / 2}]]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {cls_bank cls_walker}} {
    continue
  }
  set name [$inst getName]
  lassign [pair_gap_offset $inst $m6_pitch] m8_offset m8_count
  utl::info PDN 9002 "$name: $m8_count M8 strap pairs from [format %.3f $m8_offset] um"

  # The top grid stops 1 um short of the partitions' east and west edges,
  # where their signal pins stand. Without it an M5 strap pair stood on each
  # bank's pin edge (x = 190.4 and 347.0 um), and the router met its straps
  # and vias at the pins (top-15: 57 of its markers there). Moving the M5
  # straps instead put stack landings on kept M7 tracks (top-16).
  define_pdn_grid -name partition_$name -voltage_domains CORE -macro -instances "^$name\$" \
    -halo {1.0 0 1.0 0}
  add_pdn_stripe -grid partition_$name -layer M8 -width $m8_width \
    -spacing [expr {$m6_pitch - $m8_width}] -pitch [expr {2 * $m6_pitch}] -offset $m8_offset \
    -number_of_straps $m8_count
  add_pdn_connect -grid partition_$name -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 1 \
    -dont_use_vias M7_M6widePWR1p152
  add_pdn_connect -grid partition_$name -layers {M8 M9} -cut_pitch 0.114
}

# M8 and M9 have no resistance in the platform, which stops the flow's own
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
