# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]

# STACK COLUMNS ON M7
# Every cut column of a stack from M9 lands on M7 on a track of the first of
# the top's two M7 patterns (tracks.tcl). A column blocks that track alone:
# the track of the second pattern beside it and the kept track stay free.
set m7_tracks [$block findTrackGrid [$tech findLayer M7]]
lassign [$m7_tracks getGridPatternX 0] column_origin - column_step

# M9 STRAPS
# A VDD and a VSS strap every 5.376 um (28 groups of three M7 tracks), so
# that every strap centre stands on the column track. pdngen centres the
# straps at the core edge, plus the offset, plus multiples of half the pitch.
set width 1.6
set pitch 5.376
set half_pitch [expr {round($pitch / 2 * $dbu)}]
set phase [expr {(($column_origin - $core_x) % $column_step + $column_step) % $column_step}]

# The top's drop analysis draws each partition's current at its centre, on
# every one of its M6 pins, and the M6 pin between that point and the
# nearest stack then carries it. Of the offsets that keep the straps on the
# column track, the one is taken that brings every partition's centre
# nearest to midway between a VDD and a VSS strap.
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {cls_bank cls_walker}} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set offset {}
set best_error {}
for {set candidate $phase} {$candidate < $half_pitch} {incr candidate $column_step} {
  set error 0
  foreach centre $centres {
    set within [expr {($centre - $core_x - $candidate) % $half_pitch}]
    set error [expr {max($error, abs($within - $half_pitch / 2.0))}]
  }
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set offset $candidate
  }
}
set offset [expr {double($offset) / $dbu}]
utl::info PDN 9003 [format "M9 offset %.3f um, partition centres within %.3f um of midway" \
  $offset [expr {$best_error / $dbu}]]

# TOP GRID
# Rails and M5/M6 straps as in the partitions, cut back wherever a partition
# stands, so they cover only the channels and the regions beside the walker.
# M9 runs over the whole die and is the block's pin layer. M8 is parallel
# to the M6 straps, so those rise to M9 by stacks where an M9 strap crosses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
  -offset $offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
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

foreach inst [$block getInsts] {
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

# STACK COLUMNS
# pdngen puts one cut column in the middle of each crossing of M6 and M9,
# which lands off the column track wherever an M9 strap crosses the end of
# an M6 strap or pin. Once the grid is built, every stack is replaced by
# columns of its own vias on the column track: one in the channels, whose
# M7 the top's routing needs, and one on every column track of the crossing
# over a partition, where the top routes almost nothing on M7. A column has
# four V6 and four V7 cuts 46 nm apart and two V8 cuts (shapes in nm).
proc column_via {name shapes} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
    foreach {layer x0 y0 x1 y1} $shapes {
      odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
    }
  }
  return $via
}

proc add_stack_columns {} {
  set block [ord::get_db_block]
  set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  lassign [$tracks getGridPatternX 0] column_origin - column_step
  set column_vias [list \
    [column_via stack_column_V6 {M6 -27 -144 27 144 M7 -16 -144 16 144
      V6 -16 -133 16 -101 V6 -16 -55 16 -23 V6 -16 23 16 55 V6 -16 101 16 133}] \
    [column_via stack_column_V7 {M7 -16 -144 16 144 M8 -27 -133 27 133
      V7 -16 -133 16 -101 V7 -16 -55 16 -23 V7 -16 23 16 55 V7 -16 101 16 133}] \
    [column_via stack_column_V8 {M8 -27 -133 27 133 M9 -20 -97 20 97
      V8 -20 37 20 77 V8 -20 -77 20 -37}]]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {cls_bank cls_walker}} {
      lappend partitions $inst
    }
  }

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # M6 straps and pins, M9 straps
    set m6 {}
    set m9 {}
    set stacks {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via ne "NULL" && [regexp {^via[678]_[789]_} [$via getName]]} {
            dict lappend stacks [$wire getViaXY] $wire
          }
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer eq "M6"} {
          lappend m6 [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] 0]
        } elseif {$layer eq "M9"} {
          lappend m9 [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach inst $partitions {
      foreach shape [[$inst findITerm $net_name] getGeometries] {
        lassign $shape layer box
        if {[$layer getName] eq "M6"} {
          lappend m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
        }
      }
    }

    # the V8 arrays of the M8 straps are not stacks
    set stacks [dict filter $stacks script {point wires} {
      expr {[lsearch -glob [lmap wire $wires {[$wire getBlockVia] getName}] via6_7*] >= 0}
    }]

    set added 0
    set dropped 0
    dict for {point wires} $stacks {
      lassign $point x y
      set bottom {}
      foreach rect $m6 {
        lassign $rect x0 y0 x1 y1 on_pin
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set bottom $rect
          break
        }
      }
      set top {}
      foreach rect $m9 {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set top $rect
          break
        }
      }
      foreach wire $wires {
        set swire [$wire getSWire]
        odb::dbSBox_destroy $wire
      }
      if {$bottom eq "" || $top eq ""} {
        incr dropped
        continue
      }

      # column tracks that the M6 pad and the V8 cuts fit on
      lassign $bottom m6_x0 - m6_x1 - on_pin
      lassign $top m9_x0 - m9_x1 -
      set low [expr {max($m6_x0 + 27 * $scale, $m9_x0 + 40 * $scale)}]
      set high [expr {min($m6_x1 - 27 * $scale, $m9_x1 - 40 * $scale)}]
      set first [expr {$column_origin + int(ceil(double($low - $column_origin) / $column_step)) * $column_step}]
      set columns {}
      for {set column $first} {$column <= $high} {incr column $column_step} {
        lappend columns $column
      }
      if {!$on_pin && [llength $columns] > 1} {
        set middle [expr {($low + $high) / 2.0}]
        set nearest [lindex $columns 0]
        foreach column $columns {
          if {abs($column - $middle) < abs($nearest - $middle)} {
            set nearest $column
          }
        }
        set columns [list $nearest]
      }
      if {[llength $columns] == 0} {
        incr dropped
        continue
      }
      foreach column $columns {
        foreach via $column_vias {
          odb::dbSBox_create $swire $via $column $y STRIPE
        }
        incr added
      }
    }
    utl::info PDN 9004 "$net_name: [dict size $stacks] stacks rebuilt as $added columns, $dropped dropped"
  }
}

# The flow runs pdngen right after this script, so pdngen is wrapped to add
# the columns to the grid that it builds.
if {[info commands pdngen_grid] eq ""} {
  rename pdngen pdngen_grid
  proc pdngen {args} {
    pdngen_grid {*}$args
    add_stack_columns
  }
}

# M8 and M9 have no resistance in the platform, which stops the flow's own
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
