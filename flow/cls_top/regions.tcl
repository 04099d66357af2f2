# TOP REGIONS
# Each group of the top's own logic belongs in the region that the data flow
# gives it. The regions are placement guides applied after global placement.
# In a channel segment or under the walker, every member that lies outside
# its region moves to the nearest point inside. The members of a slice are
# spread over the whole of theirs, in the order that the placer gave them,
# since the placer pulls them towards the walker, away from the mouth. The
# logic that drives members of one group alone (multiplexers and port
# buffers) then moves to the mean place of its loads. Detailed placement
# legalizes from there.
# Fences would not do: global placement diverges with them in channels this
# narrow, and the detailed placer keeps every other cell out of a fence,
# which fills the channels.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]

proc placed_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  set bounds($name) [placed_box $name]
}
set bounds(walker) $bounds(u_walker)

proc clamp {inst x y left bottom right top} {
  set master [$inst getMaster]
  set inside_x [expr {round(min(max($x, $left), $right - [$master getWidth]))}]
  set inside_y [expr {round(min(max($y, $bottom), $top - [$master getHeight]))}]
  lassign [$inst getLocation] old_x old_y
  if {$inside_x == $old_x && $inside_y == $old_y} {
    return 0
  }
  $inst setLocation $inside_x $inside_y
  return 1
}

proc add_region {name region_box pattern {spread 0} {levels 2}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [lmap value $region_box {expr {round($value * $dbu)}}] left bottom right top

  set members {}
  set order {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      dict set members $inst 1
      lassign [$inst getLocation] x y
      lappend order [list $x $y $inst]
    }
  }
  if {[dict size $members] == 0} {
    utl::error FLW 946 "Region $name matches no instance of $pattern."
  }

  set moved 0
  if {$spread} {
    # Columns from west to east in the order of x, each filled up its rows.
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set rows [expr {max(1, ($top - $bottom) / $row_height - 1)}]
    set columns [expr {int(ceil([llength $order] / double($rows)))}]
    set pitch [expr {($right - $left) / double($columns)}]
    set index 0
    foreach member [lsort -integer -index 0 $order] {
      set column [expr {$index / $rows}]
      set row [expr {$index % $rows}]
      incr moved [clamp [lindex $member 2] [expr {$left + $column * $pitch}] \
        [expr {$bottom + ($row + 0.5) * $row_height}] $left $bottom $right $top]
      incr index
    }
  } else {
    foreach member $order {
      lassign $member x y inst
      incr moved [clamp $inst $x $y $left $bottom $right $top]
    }
  }

  # Levels of logic whose outputs reach only this group join it.
  set drivers 0
  for {set level 0} {$level < $levels} {incr level} {
    foreach inst [$block getInsts] {
      if {[dict exists $members $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set loads {}
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          set inside 0
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
            if {![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
        }
      }
      if {!$inside || [llength $loads] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      dict set members $inst 1
      incr drivers
      incr moved [clamp $inst [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] \
        $left $bottom $right $top]
    }
  }
  utl::info FLW 947 [format "Region %s {%.2f %.2f %.2f %.2f}: %d members with %d drivers, %d moved." \
    $name {*}$region_box [dict size $members] $drivers $moved]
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

# The copy of the core reset register that serves a region (cls_top_reset)
# joins that region. Its name escapes the brackets of its index.
proc reset_copy {index} {
  return [format {^u_reset\.region_rst_n\\?\[%d\\?\]} $index]
}

# Fan-out and return registers of each bank, with the reset copy of that
# bank, in the channel segment that faces it, over the height that the bank
# and the walker share.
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
    "^u_(fanout|return)$bank\\.|[reset_copy $bank]"
}

# Key and result slices at the mouths of the middle channel, each as long
# as its registers need at 15% of the channel's rows. That leaves room for
# their multiplexers and port buffers, and for the port wires, which enter
# the slice across its short edge.
set slice_density 0.15
set middle_bottom [expr {max([lindex $bounds(u_bank2) 3], [lindex $bounds(u_bank3) 3])}]
set middle_top [expr {min([lindex $bounds(u_bank0) 1], [lindex $bounds(u_bank1) 1])}]
set middle_height 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [$core xMin] && [$box yMin] >= $middle_bottom * $dbu && [$box yMax] <= $middle_top * $dbu} {
    set middle_height [expr {$middle_height + [$box dy] / $dbu}]
  }
}
foreach {slice side} {key west result east} {
  set pattern "^u_${slice}_slice\\.|[reset_copy [expr {$slice eq "key" ? 4 : 5}]]"
  set length [expr {max(10.0, [group_area $pattern] / $slice_density / $middle_height)}]
  if {$side eq "west"} {
    set region_box [list $core_left $middle_bottom [expr {$core_left + $length}] $middle_top]
  } else {
    set region_box [list [expr {$core_right - $length}] $middle_bottom $core_right $middle_top]
  }
  # A slice bit has a hold multiplexer and the skid select ahead of its
  # register, and the port buffer ahead of those, so three levels join.
  add_region ${slice}_slice $region_box $pattern 1 3
}

# AXI4-Lite slave, configuration master, error counters and the reset
# pipeline under the walker, between the south banks. Each region has its
# own copy of the core reset register, so the pipeline's own net reaches
# only the copies, the walker and the hold term of the ports. Left to the
# placer, the hold term stood between the key slice and the slave, and
# rst_n missed setup into the slave's ready registers by 88.9 ps (top-19).
# The members are spread over the whole region: clamped where the placer
# had pulled them, the error counters filled the region's east corner and
# 90 of them stood in the east channel after legalization, where the
# global route overflowed most (top-19, 8,954 overflows).
add_region under_walker \
  [list [lindex $bounds(u_bank2) 2] $core_bottom [lindex $bounds(u_bank3) 0] [lindex $bounds(walker) 1]] \
  "^u_(axi|config|errors)\\.|^u_reset\\.(stage_n|core_rst_n)|[reset_copy 6]" 1

# HOLD TERM OF THE PORTS
# The gates that the rst_n pin drives, through buffers up to the first
# gate of the hold term of the ports, stand at the pin, under the walker.
# The key slice's hold multiplexers otherwise pulled the term to the middle
# channel, 116 um up, and rst_n missed setup into the slave's ready
# registers by 87.6 ps (top-19). The pins are placed after the first global
# placement, so this waits for the second.
set reset_pins [[$block findBTerm rst_n] getBPins]
if {[llength $reset_pins] > 0 && [[lindex $reset_pins 0] getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
  set pin_box [[lindex $reset_pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set under_top [expr {round([lindex $bounds(walker) 1] * $dbu)}]
  set front [list [[$block findBTerm rst_n] getNet]]
  set moved 0
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        incr moved [clamp $inst $pin_x [expr {[$pin_box yMax] + round(2 * $dbu)}] \
          [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
          [expr {round($core_right * $dbu)}] $under_top]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  utl::info FLW 1012 "$moved gates behind rst_n moved to its pin."
}

# OUTPUT PORT BUFFERS
# The buffer that drives an output port stands at the port. Left to the
# placer, which sees the same wire length anywhere on the line from the
# driver to the port, scan_out[62]'s BUFx2 stood beside u_bank0's pin, 179
# um from its port, and drove 34 fF of wire with 464 ps of slew at SS
# (top-24; five scan outputs over the 320 ps limit, seventeen in top-24f).
# At the port, the long wire is on the buffer's input net, which the
# placement's repair buffers to the slew limit.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[$inst isFixed] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set pin_box [[lindex $pins 0] getBBox]
  incr moved [clamp $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] \
    [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round([$core yMax])}]]
}
utl::info FLW 1064 "$moved output port buffers moved to their ports."
