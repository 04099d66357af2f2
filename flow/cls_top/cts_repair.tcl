# ACLK ALIGNED WITH CLK
# aclk is divided from clk outside the block with aligned edges, so the two
# trees must end at the same time. The clk tree is built out to the
# partitions' insertion delay and ends several hundred ps after the small
# aclk tree, so a chain of buffers at the aclk port takes up the difference.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/cls_top/clock_pins.tcl
read_sdc $::env(CLS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK NETS ACROSS THE WALKER
# The tree builder's branch points can fall on the walker, and the buffer
# then lands in one channel while its loads stand in the other. Over the
# walker only M7 is free, and it runs north to south, so such a net cannot
# be routed (top-15: 143 M6 shorts of two clock nets across the walker).
# Each load of such a net moves to the clock net on its own side, with the
# same root, whose driver's arrival is nearest the load's own. Buffers
# left without loads are removed.
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set ::walker_box [[$block findInst u_walker] getBBox]

proc pin_point {iterm} {
  if {[[$iterm getInst] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc walker_side {point} {
  set walker_box $::walker_box
  lassign $point x y
  if {$y <= [$walker_box yMin] || $y >= [$walker_box yMax]} {
    return open
  }
  if {$x < [$walker_box xMin]} {
    return west
  }
  if {$x > [$walker_box xMax]} {
    return east
  }
  return open
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock net's root is the first net up the tree that a port or a cell
# other than a buffer drives, so that gated and ungated branches never mix.
proc clock_root {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return [$net getName]
  }
  set input [[$driver getInst] findITerm A]
  return [clock_root [$input getNet]]
}


proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

sta::find_timing_cmd 1
set crossing {}
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set side [walker_side [pin_point $driver]]
  if {$side eq "open"} continue
  if {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    lappend candidates [list $net $side [clock_root $net] [pin_point $driver] \
      [late_arrival [iterm_name $driver] $corner]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_side [walker_side [pin_point $iterm]]
    if {$load_side ne "open" && $load_side ne $side} {
      lappend crossing [list $iterm $net $load_side]
    }
  }
}

# PARTITION INSERTION
# The mean over each partition's registers in its clock figures.
read_partition_insertion $corner

# A chain of buffers from the clock port to a partition clock pin, one
# every 40 um, along the foot of the die to the channel beside the walker
# and up its middle. It returns the chain's last net.
proc port_chain {iterm side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set walker_box $::walker_box
  lassign [pin_point $iterm] pin_x pin_y
  set channel_x [expr {$side eq "west" ? [$walker_box xMin] - 6 * $dbu : [$walker_box xMax] + 6 * $dbu}]
  if {$side eq "open"} {
    set channel_x $pin_x
  }
  set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set foot_y [expr {[$port_box yMax] + 3 * $dbu}]
  set points {}
  set step [expr {40 * $dbu}]
  set direction [expr {$channel_x > $start_x ? 1 : -1}]
  for {set x $start_x} {($channel_x - $x) * $direction > 0} {incr x [expr {$direction * $step}]} {
    lappend points [list $x $foot_y]
  }
  for {set y $foot_y} {$y < $pin_y} {incr y $step} {
    lappend points [list $channel_x $y]
  }
  lappend points [list $channel_x $pin_y]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  set net $port_net
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $master "${name}_clk_chain_$index"]
    set output [odb::dbNet_create $block "${name}_clk_chain_net_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  detailed_placement
  return $net
}

# A partition clock pin is tried on the twelve nearest clock nets of its
# side and takes the latest arrival that still lets its registers meet the
# top's mean, or else the earliest: the alignment below can add delay but
# not take it away. Moved by the arrival at the driver alone, bank 0's pin
# came 130 ps late in top-18 and 83 ps late in top-19. Where every such net
# is too late (top-19: channel leaves at 666 ps against 363 ps wanted), the
# pin gets a chain of its own from the clock port. It returns the net.
proc partition_net {iterm side desired corner near} {
  set trials {}
  foreach nearby [lrange [lsort -real -index 0 $near] 0 11] {
    $iterm connect [lindex $nearby 1]
    estimate_parasitics -placement
    lappend trials [list [lindex $nearby 1] [late_arrival [iterm_name $iterm] $corner]]
  }
  set fitting {}
  foreach trial $trials {
    if {[lindex $trial 1] <= $desired} {
      lappend fitting $trial
    }
  }
  if {[llength $fitting] > 0} {
    set chosen [lindex [lsort -real -index 1 $fitting] end]
    utl::info FLW 1014 [format "%s: %d nets tried, %.1f ps at the pin against %.1f ps wanted." \
      [iterm_name $iterm] [llength $trials] [expr {[lindex $chosen 1] * 1e12}] [expr {$desired * 1e12}]]
    return [lindex $chosen 0]
  }
  utl::info FLW 1015 [format "%s: %d nets tried against %.1f ps wanted, so a chain from the port." \
    [iterm_name $iterm] [llength $trials] [expr {$desired * 1e12}]]
  return [port_chain $iterm $side]
}

# The nets below a clock buffer, which a load of that buffer must not take:
# top-21's repair buffer wire1232 took its own output net, which closed a
# loop and left bank 1 without a clock.
proc downstream_nets {inst} {
  set nets {}
  if {[$inst isBlock]} {
    return $nets
  }
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set output [$iterm getNet]
      if {[dict exists $nets [$output getName]]} continue
      dict set nets [$output getName] 1
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $nets
}

set moved 0
set reach [expr {120 * [$block getDbUnitsPerMicron]}]
foreach entry $crossing {
  lassign $entry iterm net side
  set below [downstream_nets [$iterm getInst]]
  set root [clock_root $net]
  set arrival [late_arrival [iterm_name $iterm] $corner]
  if {$arrival eq ""} {
    utl::error FLW 989 "[iterm_name $iterm] has no clock arrival at $corner."
  }
  lassign [pin_point $iterm] x y
  set best ""
  set near {}
  foreach candidate $candidates {
    lassign $candidate other other_side other_root point other_arrival
    if {$other_side ne $side || $other_root ne $root || $other_arrival eq ""} continue
    if {[dict exists $below [$other getName]]} continue
    lassign $point cx cy
    if {abs($cx - $x) + abs($cy - $y) > $reach} continue
    set miss [expr {abs($other_arrival - $arrival)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $other $miss $other_arrival]
    }
    lappend near [list [expr {abs($cx - $x) + abs($cy - $y)}] $other]
  }
  if {[[$iterm getInst] isBlock]} {
    set level [[[$iterm getInst] getMaster] getName]
    set desired [expr {([top_late_mean clk $corner] - $::partition_insertion($level,$corner)) * 1e-12}]
    set best [list [partition_net $iterm $side $desired $corner $near] 0 0]
  } elseif {$best ne "" && [lindex $best 1] > 30e-12} {
    # A buffer high in the tree finds only leaf nets on its side (top-21:
    # the long-wire buffer wire1232 on a level-1 net, 347 ps off), so it
    # gets a chain of its own from the clock port.
    utl::info FLW 1031 [format "%s: nearest arrival on its side %.1f ps off, so a chain from the port." \
      [iterm_name $iterm] [expr {[lindex $best 1] * 1e12}]]
    set best [list [port_chain $iterm $side] 0 $arrival]
  }
  if {$best eq ""} {
    utl::error FLW 986 "No clock net of root $root on the $side side near [iterm_name $iterm], which [$net getName] drives across the walker."
  }
  set target [lindex $best 0]
  utl::info FLW 987 [format "%s moves from %s across the walker to %s (arrival %.1f ps off)." \
    [iterm_name $iterm] [$net getName] [$target getName] [expr {abs([lindex $best 2] - $arrival) * 1e12}]]
  $iterm connect $target
  incr moved
}

set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    set changed 1
    break
  }
}
utl::info FLW 988 "$moved clock loads moved off nets across the walker, $removed buffers removed."
if {$moved > 0} {
  estimate_parasitics -placement
}
if {[info exists ::env(CLS_TOP_DIAGNOSE)]} {
  write_db $::env(RESULTS_DIR)/4_1_diagnose.odb
  write_sdc $::env(RESULTS_DIR)/4_1_diagnose.sdc
  exit
}

# PARTITION CLOCK PINS
# Every port register of the block is clocked at one insertion delay: the
# mean arrival at the top's own registers. A partition's registers are
# clocked at the top's arrival at its clock pin plus its own insertion
# (the mean over its registers in its clock figures), which the tree
# builder does not see. top-17's own registers came about 90 ps after the
# partitions', so each partition clock pin gets buffers in front of it until
# its registers meet the top's mean to within half a buffer delay. A
# partition that is already late is reported and left as it is.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set stage_delay 24.0
set dbu [$block getDbUnitsPerMicron]
# Buffers go in one at a time, each legalized and timed before the next,
# since a buffer's delay depends on where legalization puts it (top-19:
# four buffers took the walker 148 ps later rather than the 96 ps planned;
# align_partition_pin in clock_pins.tcl).
set target [top_late_mean clk $corner]
foreach inst [$block getInsts] {
  set level [[$inst getMaster] getName]
  if {$level ni {cls_bank cls_walker}} continue
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set late [partition_late $inst $::partition_insertion($level,$corner) $corner]
  utl::info FLW 1003 [format "%s: registers at %.1f ps against %.1f ps." $name $late $target]
  # A partition that the tree clocks late is reconnected first (top-20: bank
  # 3 came 46 ps late).
  if {$late - $target > $stage_delay / 2} {
    set side [walker_side [pin_point $pin]]
    set near {}
    foreach candidate $candidates {
      lassign $candidate other other_side other_root point other_arrival
      if {$other_side ne $side || $other_arrival eq ""} continue
      lassign $point cx cy
      lassign [pin_point $pin] x y
      if {abs($cx - $x) + abs($cy - $y) > $reach} continue
      lappend near [list [expr {abs($cx - $x) + abs($cy - $y)}] $other]
    }
    set original [$pin getNet]
    $pin connect [partition_net $pin $side \
      [expr {($target - $::partition_insertion($level,$corner)) * 1e-12}] $corner $near]
    estimate_parasitics -placement
    set late [partition_late $inst $::partition_insertion($level,$corner) $corner]
    utl::info FLW 1016 [format "%s: reconnected from %s to %s, registers at %.1f ps." \
      $name [$original getName] [[$pin getNet] getName] $late]
  }
  set aligned [align_partition_pin $inst $::partition_insertion($level,$corner) $target $corner \
    ${name}_clk_align $late]
  lassign $aligned stage late
  utl::info FLW 1013 [format "%s: %d buffers, registers at %.1f ps." $name $stage $late]
}
foreach inst [$block getInsts] {
  set level [[$inst getMaster] getName]
  if {$level ni {cls_bank cls_walker}} continue
  set arrival [expr {[late_arrival [$inst getName]/clk $corner] * 1e12}]
  utl::info FLW 1004 [format "%s: registers at %.1f ps against the top's %.1f ps after alignment." \
    [$inst getName] [expr {$arrival + $::partition_insertion($level,$corner)}] [top_late_mean clk $corner]]
}

set difference [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival aclk $corner]}]
set stages [expr {max(0, int(round($difference / $stage_delay)))}]
utl::info FLW 981 "clk ends [format %.1f $difference] ps after aclk at $corner: $stages buffers at the aclk port."

set block [ord::get_db_block]
set root [$block findNet aclk]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set pin_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
set input_net $root
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master "aclk_align_$stage"]
  set output_net [odb::dbNet_create $block "aclk_align_net_$stage"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $dbu + $stage * $dbu * 3 / 10}]
  $buffer setPlacementStatus PLACED
  set input_net $output_net
}
if {$stages > 0} {
  foreach iterm $loads {
    $iterm connect $input_net
  }
}
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/cts_repair.tcl
