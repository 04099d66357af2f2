# SRAM CLOCK PINS
# Each SRAM clock pin hangs on the ungated register tree at the level of the
# nearest leaf buffer, so that it is clocked with the registers around it.
set block [ord::get_db_block]

# The test for the ungated tree, and its balance, are shared with the ECO.
source $::env(FLOW_DIR)/scripts/ungated_balance.tcl

# REGISTERS ON TRUNK NETS
# A register that the tree builder left on a net that also drives clock
# buffers moves to the nearest of those buffers' leaf nets: walker-18 had
# one on a level-2 net, at 181.5 ps of clock-pin slew at TT.
proc drives_register {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set trunk_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set leaf_nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend registers $iterm
    } elseif {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [drives_register $output]} {
        lappend leaf_nets [list {*}[$inst getLocation] $output]
      }
    }
  }
  if {[llength $registers] == 0 || [llength $leaf_nets] == 0} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaf_nets {
      lassign $leaf x y output
      list [expr {abs($x - $register_x) + abs($y - $register_y)}] $output
    }]] 0 1]
    $iterm connect $nearest
    incr trunk_moves
  }
}
utl::info FLW 1027 "$trunk_moves register clock pins moved from trunk nets onto leaf nets."

# Leaf buffers are listed with their input nets.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$input eq "" || $output eq "" || [$output getSigType] ne "CLOCK"} continue
  set drives_register 0
  foreach load [$output getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register && [ungated $input]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $input [$inst getName]]
  }
}
if {[llength $::sram_clock_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 953 "No leaf buffer of the ungated register tree found for the SRAMs."
}

# A buffer of its own for each SRAM, at its clock pin, takes the place of a
# leaf buffer: a shared leaf net with several SRAM clock pins on it was 300
# ps late. It drives the long wire from the tree, so it is a strong one.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry name pin original
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf x y net buffer
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
      set best_buffer $buffer
      set best_location [list $x $y]
    }
  }
  set buffer_name "sram_clkbuf_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set sram_net [odb::dbNet_create $block "${buffer_name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  # A level that sets CLS_SRAM_BUFFER_AT_TAP = 1 stands the buffer beside
  # the leaf buffer whose input net it joins, so that the buffer, not that
  # net, drives the wire to the SRAM: in walker-18 a register file's buffer
  # at its pin hung the wire to the SRAM on a level-2 net, which read 218 ps
  # of slew and clocked the register file 140 ps after the registers that
  # its read data reaches.
  if {[info exists ::env(CLS_SRAM_BUFFER_AT_TAP)] && $::env(CLS_SRAM_BUFFER_AT_TAP)} {
    lassign $best_location tap_x tap_y
    $buffer setLocation [expr {$tap_x + [$block getDbUnitsPerMicron]}] $tap_y
  } else {
    set offset [expr {([$inst getOrient] eq "MY" ? 3 : -3) * [$block getDbUnitsPerMicron]}]
    $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer_name
  utl::info FLW 954 "$name $pin gets $buffer_name on [$best getName], beside $best_buffer (was $original)."
}

# SRAM TIER CLOCK
# A level that sets CLS_SRAM_TIER_CLOCK = 1 feeds its SRAMs from the root of
# the ungated register tree through one strong buffer for each macro tier,
# and each SRAM's own buffer stands 3 um from its clock pin. In walker-19
# the SRAMs hung on the input nets of their nearest leaves, six register
# files on one level-2 net of 21 loads (145 ps of slew at their buffers),
# and signoff clocked the SRAMs at 439.5 ps against the registers' 392.2
# (SS); the worst path after the global route, a register file's read into
# the hash registers, had 127 ps of that skew against it. Moved onto the
# tree's upper nets one by one (the SRAM clock step), the SRAM wires loaded
# those nets and each next SRAM came later (walker-16; walker-19's placement
# again). A tier's buffer adds one load to the root net, and the long wire
# along the tier hangs on that buffer alone.
if {[info exists ::env(CLS_SRAM_TIER_CLOCK)] && $::env(CLS_SRAM_TIER_CLOCK)} {
  set root_net [$block findNet clk_regs]
  if {$root_net eq "NULL"} {
    utl::error FLW 1055 "No net clk_regs, the ungated register tree's root, for the SRAM tier clock."
  }
  set dbu [$block getDbUnitsPerMicron]
  set tiers {}
  foreach entry $::sram_clock_pins buffer_name $sram_buffers {
    lassign $entry name pin
    set inst [$block findInst $name]
    set buffer [$block findInst $buffer_name]
    set box [[$inst findITerm $pin] getBBox]
    set offset [expr {([$inst getOrient] eq "MY" ? 3 : -3) * $dbu}]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 + $offset}] [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiers [[$inst getBBox] yMin] $buffer_name
  }
  set index 0
  dict for {tier_y names} $tiers {
    set tier_buffer [odb::dbInst_create $block $buffer_master sram_tier_clkbuf_$index]
    set tier_net [odb::dbNet_create $block sram_tier_clk_$index]
    $tier_net setSigType CLOCK
    [$tier_buffer findITerm A] connect $root_net
    [$tier_buffer findITerm Y] connect $tier_net
    set sum_x 0
    set sum_y 0
    foreach buffer_name $names {
      set buffer [$block findInst $buffer_name]
      [$buffer findITerm A] connect $tier_net
      lassign [$buffer getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $tier_buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
    $tier_buffer setPlacementStatus PLACED
    utl::info FLW 1056 [format "SRAM tier at %.2f um: %d SRAM clock buffers on sram_tier_clk_%d, driven from clk_regs." \
      [expr {$tier_y / double($dbu)}] [llength $names] $index]
    incr index
  }
}

# TIMING REPAIR ON THE BUILT TREE
# Port budgets follow the tree's mean arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(CLS_SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# SRAM CLOCK ARRIVAL
# An SRAM clocked after the registers that write it needs that skew again
# in hold buffers on every input, on top of its 50 ps hold. With the way
# logic in the strip under the macro row, every bank SRAM found the same
# far leaf nearest and came 100 ps after the staging registers (bank-16's
# first tree: 465 ps against 365, and 550 ps of hold cells on a write data
# input). Each SRAM's buffer moves up its branch, one tree level a step,
# while that brings the SRAM nearer the mean register arrival.
proc late_arrival {pin_name corner} {
  sta::find_timing_cmd 1
  set latest ""
  foreach vertex [[get_pins $pin_name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} continue
      set value [$path arrival]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
    $paths finish
  }
  return $latest
}

# In the walker the step moved all 21 SRAM buffers to the root of the
# register tree, whose added load spread the registers' arrivals from 95 to
# 188 ps (walker-16): a level sets CLS_SRAM_CLOCK_STEP = 0 to keep its
# SRAMs beside their nearest leaf.
set corner [lindex $::env(CORNERS) 0]
set step_buffers $sram_buffers
if {[info exists ::env(CLS_SRAM_TIER_CLOCK)] && $::env(CLS_SRAM_TIER_CLOCK)} {
  set step_buffers {}
} elseif {[info exists ::env(CLS_SRAM_CLOCK_STEP)] && !$::env(CLS_SRAM_CLOCK_STEP)} {
  set step_buffers {}
  utl::info FLW 960 "SRAM clock step skipped (CLS_SRAM_CLOCK_STEP = 0): [llength $sram_buffers] SRAMs stay beside their nearest leaf."
}
if {[llength $step_buffers] > 0} {
  set target [expr {[mean_clock_arrival clk $corner] * 1e-12}]
}
if {[info exists ::env(CLS_SRAM_TIER_CLOCK)] && $::env(CLS_SRAM_TIER_CLOCK)} {
  set target [expr {[mean_clock_arrival clk $corner] * 1e-12}]
  foreach buffer_name $sram_buffers {
    set sram_pin [get_full_name [lindex [get_pins -of_objects [get_nets ${buffer_name}_net] \
      -filter "direction == input"] 0]]
    set arrival [late_arrival $sram_pin $corner]
    if {$arrival eq ""} {
      utl::error FLW 1057 "No clock arrival at $sram_pin."
    }
    utl::info FLW 1058 [format "%s at %.1f ps on its tier's clock, registers' mean %.1f ps." $sram_pin \
      [expr {$arrival * 1e12}] [expr {$target * 1e12}]]
  }
}
foreach buffer_name $step_buffers {
  set buffer [$block findInst $buffer_name]
  # the SRAM's own name is escaped, so its pin is found from the buffer's net
  set sram_pin [get_full_name [lindex [get_pins -of_objects [get_nets ${buffer_name}_net] \
    -filter "direction == input"] 0]]
  set arrival [late_arrival $sram_pin $corner]
  if {$arrival eq ""} {
    utl::error FLW 958 "No clock arrival at $sram_pin."
  }
  while {$arrival - $target > 10e-12} {
    set driver [lindex [lmap iterm [[[$buffer findITerm A] getNet] getITerms] \
      {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
    set previous [[$buffer findITerm A] getNet]
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
    set moved [late_arrival $sram_pin $corner]
    if {$moved eq ""} {
      utl::error FLW 959 "No clock arrival at $sram_pin on [$parent getName]."
    }
    if {abs($moved - $target) >= abs($arrival - $target)} {
      [$buffer findITerm A] connect $previous
      estimate_parasitics -placement
      break
    }
    set arrival $moved
  }
  utl::info FLW 957 [format "%s at %.1f ps, registers' mean %.1f ps, on %s." $sram_pin \
    [expr {$arrival * 1e12}] [expr {$target * 1e12}] [[[$buffer findITerm A] getNet] getName]]
}

# UNGATED TREE BALANCE
# The tree builder balances the register tree against the clock gates'
# tree with a chain of delay buffers ahead of the register tree's root, on
# its own estimate. walker-18's ungated registers came 45 ps after the mean
# of all registers and were most of its late port registers. A level that
# sets CLS_UNGATED_BALANCE = 1 takes delay buffers out of that chain
# (ungated_balance.tcl).
if {[info exists ::env(CLS_UNGATED_BALANCE)] && $::env(CLS_UNGATED_BALANCE)} {
  ungated_balance $corner
}

# PORT REGISTERS
# A level that sets PORT_SKEW_TARGET delays its early port registers
# (port_skew.tcl), and the port budgets are read again from the new mean.
if {[info exists ::env(PORT_SKEW_TARGET)] && $::env(PORT_SKEW_TARGET) ne ""} {
  source $::env(FLOW_DIR)/scripts/port_skew.tcl
  read_sdc $::env(CLS_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_before_repair.rpt
report_clock_skew
report_clock_latency
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end
if {[info exists ::env(CLS_CTS_DIAGNOSE)]} {
  write_db $::env(RESULTS_DIR)/4_1_diagnose.odb
  write_sdc $::env(RESULTS_DIR)/4_1_diagnose.sdc
  exit
}

# Hold is repaired with the kit's delay cells, which the platform's dont-use
# list bars with every xp cell. A BUFx2 buys about 12 ps at the fast
# corner, and buffers alone ran out at 8,851 on the bank.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
sta::redirect_file_end
