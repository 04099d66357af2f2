set level $::env(CHECK_LEVEL)
set project [file normalize [file dirname [info script]]/..]

# TARGETS
set target(cls_bank,chains) BANK_CHAINS
set target(cls_walker,chains) WALKER_CHAINS
set target(cls_top,chains) TOP_CHAINS
set target(cls_bank,top_layer) 6
set target(cls_walker,top_layer) 6
set target(cls_top,top_layer) 7
set max_chain 300
set max_slvt 35.0
set max_channel 12.0
set side_layers {M4 M6}
set south_layers [expr {$level eq "cls_top" ? {M5} : {M3 M5}}]
set bank_height 111.51                 ;# walker pin heights, as in the placed check
set middle_channel 11.88

source $project/scripts/floorplan_rules.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_height [expr {[$die dy] / $dbu}]
set walker_base [expr {$bank_height + ($middle_channel - $die_height) / 2.0}]
check {[$block getName] eq $level} "design is $level ([$block getName])"

proc um {value} {
  return [expr {$value / $::dbu}]
}

# UTILIZATION
# For information. The target holds the placed figure before the tree.
set usage [utilization $block]
set macros [dict get $usage macros]
check {[dict get $usage rows] > 0} [format "utilization %.1f%% on this database (%.0f um2 of cells over %.0f um2 of rows), for information" \
  [dict get $usage percent] [dict get $usage cells] [dict get $usage rows]]

# CLOCK NETWORK
# Forward from the clock ports through buffers, inverters and clock gates,
# stopping at register and macro clock pins.
set clock_ports {}
foreach name {clk aclk} {
  if {[$block findBTerm $name] ne "NULL"} {
    lappend clock_ports $name
  }
}
check {[llength $clock_ports] > 0} "clock ports found ($clock_ports)"

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master]
}

set clock_cells {}
foreach name $clock_ports {
  set nets [list [[$block findBTerm $name] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [is_register $master] || [dict exists $clock_cells [$inst getName]]} continue
      dict set clock_cells [$inst getName] $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# The clock port behind a register or clock gate pin, through the tree.
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# VT MIX
# Count and area of standard cells; taps, fill and decap are left out.
set cells 0
set cell_area 0.0
set slvt 0
set slvt_area 0.0
set slvt_sequential {}
set slvt_clock {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![string match *_ASAP7_75t_SL $name]} continue
  incr slvt
  set slvt_area [expr {$slvt_area + $area}]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
    lappend slvt_sequential [$inst getName]
  }
  if {[dict exists $clock_cells [$inst getName]]} {
    lappend slvt_clock [$inst getName]
  }
}
set slvt_count_percent [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set slvt_area_percent [expr {$cell_area > 0 ? 100.0 * $slvt_area / $cell_area : 100.0}]
check {$cells > 0 && $slvt_count_percent <= $max_slvt} \
  [format "SLVT %.1f%% of %d cells by count, at most %.0f%%" $slvt_count_percent $cells $max_slvt]
check {$cells > 0 && $slvt_area_percent <= $max_slvt} \
  [format "SLVT %.1f%% of %.0f um2 of cells by area, at most %.0f%%" $slvt_area_percent $cell_area $max_slvt]
check {[llength $slvt_sequential] == 0} "no SLVT flop or clock gate ([llength $slvt_sequential]: [lrange $slvt_sequential 0 4])"
check {[dict size $clock_cells] > 0 && [llength $slvt_clock] == 0} \
  "no SLVT cell among [dict size $clock_cells] clock network cells ([llength $slvt_clock]: [lrange $slvt_clock 0 4])"

# ROUTED SHAPES
# Metal shapes on M7 and above as {layer xmin ymin xmax ymax}, vias split
# into their metal layers. Only those layers are judged below.
proc via_metal {via offset_x offset_y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend shapes [list [$layer getName] [expr {[$box xMin] + $offset_x}] [expr {[$box yMin] + $offset_y}] \
      [expr {[$box xMax] + $offset_x}] [expr {[$box yMax] + $offset_y}]]
  }
  return $shapes
}

proc placed_via {via box} {
  set own [$via getBBox]
  return [via_metal $via [expr {[$box xMin] - [$own xMin]}] [expr {[$box yMin] - [$own yMin]}]]
}

proc upper {shapes} {
  return [lsearch -all -inline -not -regexp $shapes {^M[1-6] }]
}

proc signal_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      incr ::signal_shape_count
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[upper [placed_via $via $shape]]
      } elseif {[[$shape getTechLayer] getRoutingLevel] >= 7} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[upper [placed_via $via $box]]
      } elseif {[[$box getTechLayer] getRoutingLevel] >= 7} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set signal_shape_count 0
set routed_nets 0
set signal_nets 0
set signal {}
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply {*}[supply_shapes $net]
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} continue
  incr routed_nets
  foreach shape [signal_shapes $net] {
    lappend signal [linsert $shape 0 [$net getName]]
  }
}
check {$routed_nets > 0} "signal routing in the database ($routed_nets of $signal_nets nets routed, $signal_shape_count shapes)"

# ROUTING LAYERS
set top_layer $target($level,top_layer)
set high_signal {}
foreach shape $signal {
  lassign $shape net layer
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_layer} {
    lappend high_signal "$net ($layer)"
  }
}
check {[llength $high_signal] == 0} "no signal wire above M$top_layer ([llength $high_signal]: [lrange [lsort -unique $high_signal] 0 4])"
if {$level ne "cls_top"} {
  set high_supply 0
  foreach shape $supply {
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_layer} {
      incr high_supply
    }
  }
  check {$high_supply == 0} "no supply shape above M$top_layer ($high_supply)"
}

# RESERVED M7 TRACKS
# The top's M7 track patterns come from its track script. Every position of
# the full M7 pitch that no pattern covers is kept for chip nets. A shape
# blocks such a track when a minimum-width wire on it would come closer than
# the minimum spacing.
if {$level eq "cls_top"} {
  set m7 [$tech findLayer M7]
  set pitch [$m7 getPitch]
  set patterns {}
  set script [read [open $project/flow/cls_top/tracks.tcl]]
  foreach {all offset step} [regexp -all -inline {make_tracks M7 -x_offset ([\d.]+) -x_pitch ([\d.]+)} $script] {
    lappend patterns [list [expr {round($offset * $dbu)}] [expr {round($step * $dbu)}]]
  }
  set origin [tcl::mathfunc::min {*}[lmap pattern $patterns {lindex $pattern 0}]]
  set positions [expr {([$die xMax] - $origin) / $pitch + 1}]
  set reserved {}
  for {set index 0} {$index < $positions} {incr index} {
    set x [expr {$origin + $index * $pitch}]
    set covered 0
    foreach pattern $patterns {
      lassign $pattern offset step
      if {$x >= $offset && ($x - $offset) % $step == 0} {
        set covered 1
      }
    }
    if {!$covered} {
      dict set reserved $index $x
    }
  }
  set period_ok [expr {[dict size $reserved] > 0}]
  set phase [expr {[lindex [dict keys $reserved] 0] % 3}]
  foreach index [dict keys $reserved] {
    if {$index % 3 != $phase} {
      set period_ok 0
    }
  }
  check {[llength $patterns] > 0 && $period_ok && abs([dict size $reserved] - $positions / 3) <= 1} \
    "tracks.tcl keeps one M7 track in three ([dict size $reserved] reserved of $positions)"

  set grid [$block findTrackGrid $m7]
  set open_reserved 0
  set grid_tracks 0
  if {$grid ne "NULL"} {
    set reserved_x {}
    dict for {index x} $reserved {
      dict set reserved_x $x 1
    }
    foreach x [$grid getGridX] {
      incr grid_tracks
      if {[dict exists $reserved_x $x]} {
        incr open_reserved
      }
    }
  }
  check {$grid_tracks > 0 && $open_reserved == 0} \
    "M7 routing grid of $grid_tracks tracks leaves the reserved ones out ($open_reserved reserved tracks in the grid)"

  set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set first_x [lindex [dict values $reserved] 0]
  set step_x [expr {3 * $pitch}]
  proc blocking {shape} {
    global reach first_x step_x
    lassign [lrange $shape end-3 end] x0 y0 x1 y1
    set low [expr {int(ceil(double($x0 - $reach - $first_x) / $step_x))}]
    for {set k [expr {max($low, 0)}]} {$first_x + $k * $step_x - $reach < $x1} {incr k} {
      set x [expr {$first_x + $k * $step_x}]
      if {$x0 < $x + $reach && $x1 > $x - $reach} {
        return $x
      }
    }
    return ""
  }

  set m7_signal 0
  set offending {}
  foreach shape $signal {
    if {[lindex $shape 1] ne "M7"} continue
    incr m7_signal
    set x [blocking $shape]
    if {$x ne ""} {
      lappend offending [format "%s at x %.3f" [lindex $shape 0] [um $x]]
    }
  }
  check {[llength $offending] == 0} \
    "no signal wire or via on a reserved M7 track ($m7_signal M7 shapes, [llength $offending] offending: [lrange $offending 0 4])"

  set m7_supply 0
  set supply_offending {}
  foreach shape $supply {
    if {[lindex $shape 0] ne "M7"} continue
    incr m7_supply
    set x [blocking $shape]
    if {$x ne ""} {
      lappend supply_offending [format "x %.3f y %.3f" [um $x] [um [lindex $shape 2]]]
    }
  }
  set tracks_hit [lsort -unique [lmap item $supply_offending {lindex $item 1}]]
  check {[llength $supply_offending] == 0} \
    "no supply shape on a reserved M7 track ($m7_supply M7 shapes, [llength $supply_offending] offending on [llength $tracks_hit] tracks: [lrange $supply_offending 0 4])"
}

# CHANNEL WIDTHS
# Two partitions face each other across a channel when their extents overlap
# along the channel and no third partition stands between them.
if {$level eq "cls_top"} {
  set partitions {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] in {cls_bank cls_walker}} {
      set box [$macro getBBox]
      dict set partitions [$macro getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  check {[dict size $partitions] == 5} "five partitions placed ([lsort [dict keys $partitions]])"

  proc between {a b axis} {
    global partitions
    lassign [dict get $partitions $a] ax0 ay0 ax1 ay1
    lassign [dict get $partitions $b] bx0 by0 bx1 by1
    dict for {name box} $partitions {
      if {$name in [list $a $b]} continue
      lassign $box cx0 cy0 cx1 cy1
      if {$axis eq "x" && $cx0 < $bx0 && $cx1 > $ax1 && $cy0 < min($ay1, $by1) && $cy1 > max($ay0, $by0)} {
        return 1
      }
      if {$axis eq "y" && $cy0 < $by0 && $cy1 > $ay1 && $cx0 < min($ax1, $bx1) && $cx1 > max($ax0, $bx0)} {
        return 1
      }
    }
    return 0
  }

  set channels {}
  foreach a [dict keys $partitions] {
    lassign [dict get $partitions $a] ax0 ay0 ax1 ay1
    foreach b [dict keys $partitions] {
      if {$a eq $b} continue
      lassign [dict get $partitions $b] bx0 by0 bx1 by1
      if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0 && ![between $a $b x]} {
        lappend channels [list "$a-$b" [um [expr {$bx0 - $ax1}]]]
      }
      if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0 && ![between $a $b y]} {
        lappend channels [list "$a-$b" [um [expr {$by0 - $ay1}]]]
      }
    }
  }
  check {[llength $channels] == 6} "six channels between facing partition edges ([llength $channels])"
  foreach channel $channels {
    lassign $channel name width
    check {$width > 0 && $width <= $max_channel} [format "channel %s %.3f um, in (0, %.1f]" $name $width $max_channel]
  }

  # CLOCK NETS BESIDE THE WALKER
  # Over the walker only the vertical M7 is free, so a clock net with pins in
  # both channels beside it, over the height that it spans, has no route.
  lassign [dict get $partitions u_walker] walker_x0 walker_y0 walker_x1 walker_y1
  set straddling {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sides {}
    foreach iterm [$net getITerms] {
      set box [expr {[[$iterm getInst] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= $walker_y0 || $y >= $walker_y1} continue
      if {$x < $walker_x0} { dict set sides west 1 }
      if {$x > $walker_x1} { dict set sides east 1 }
    }
    if {[dict size $sides] == 2} {
      lappend straddling [$net getName]
    }
  }
  check {[llength $straddling] == 0} "no clock net has pins in both channels beside the walker ([llength $straddling]: [lrange $straddling 0 2])"

  set middle_low [um [expr {max([lindex [dict get $partitions u_bank2] 3], [lindex [dict get $partitions u_bank3] 3]) - [$die yMin]}]]
  set middle_high [um [expr {min([lindex [dict get $partitions u_bank0] 1], [lindex [dict get $partitions u_bank1] 1]) - [$die yMin]}]]
}

# MACRO ORIENTATION
check_macro_orientation $level $macros

# PINS
check_pins $level $block

# SCAN CHAINS
# A chain keeps to one clock. At the top, the chains after the top's own
# pass through the walker's and then each bank's, in port order.
set package [read [open $project/rtl/common/cls_pkg.sv]]
foreach name {TOP_CHAINS WALKER_CHAINS BANK_CHAINS} {
  regexp "localparam int $name\\s*=\\s*(\\d+)" $package -> count($name)
}
set chains_wanted $count($target($level,chains))

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

proc expected_partition {chain} {
  global count
  set index [expr {$chain - $count(TOP_CHAINS)}]
  if {$index < $count(WALKER_CHAINS)} {
    return [list u_walker $index]
  }
  set index [expr {$index - $count(WALKER_CHAINS)}]
  return [list u_bank[expr {$index / $count(BANK_CHAINS)}] [expr {$index % $count(BANK_CHAINS)}]]
}

set seen {}
set repeated 0
set lengths {}
set broken {}
set mixed {}
set passing {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  lassign [trace_chain $port $scan_flops] flops end
  if {$level eq "cls_top" && $chain >= $count(TOP_CHAINS)} {
    lassign [expected_partition $chain] instance pin
    set want "$instance/scan_in\[$pin\]"
    set found [expr {$end eq "" || [string match {*scan loads} $end] || [string match scan_out* $end] ? $end : "[[$end getInst] getName]/[[$end getMTerm] getName]"}]
    if {[llength $flops] || $found ne $want} {
      lappend broken "scan_in\[$chain\] reaches '$found' after [llength $flops] flops, not $want"
    } else {
      set inner [[[$block findInst $instance] findITerm "scan_out\[$pin\]"] getNet]
      set loads [expr {$inner eq "NULL" ? {} : [scan_loads $inner]}]
      if {$loads ne [list [list port "scan_out\[$chain\]"]]} {
        lappend broken "$instance/scan_out\[$pin\] reaches {$loads}, not scan_out\[$chain\]"
      }
      lappend passing $chain
    }
    incr chain
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    set found [expr {[string match _* $end] ? "[[$end getInst] getName]/[[$end getMTerm] getName]" : $end}]
    lappend broken "scan_in\[$chain\] ends at '$found' after [llength $flops] flops"
  }
  set clocks {}
  foreach flop $flops {
    if {[dict exists $seen [$flop getName]]} {
      incr repeated
    }
    dict set seen [$flop getName] $chain
    dict set clocks [clock_of [$flop findITerm CLK]] 1
  }
  if {[dict size $clocks] != 1 || [dict keys $clocks] eq "" || ($level ne "cls_top" && [dict keys $clocks] ne "clk")} {
    lappend mixed "chain $chain on {[dict keys $clocks]}"
  }
  lappend lengths [llength $flops]
  incr chain
}
set own [llength $lengths]
check {$own == $chains_wanted} "$own chains of the level's own, $target($level,chains) = $chains_wanted"
check {[llength $broken] == 0} "each chain runs from scan_in\[i\] to scan_out\[i\] ([llength $broken]: [lrange $broken 0 2])"
check {$own > 0 && [tcl::mathfunc::max {*}$lengths] <= $max_chain} \
  "chains of [expr {$own ? [tcl::mathfunc::min {*}$lengths] : 0}] to [expr {$own ? [tcl::mathfunc::max {*}$lengths] : 0}] flops, at most $max_chain"
check {[dict size $seen] == $scan_flops && $repeated == 0} \
  "every scan flop on exactly one chain ([dict size $seen] of $scan_flops on a chain, $repeated repeated)"
check {$own > 0 && [llength $mixed] == 0} "each chain on one clock ([llength $mixed] mixed: [lrange $mixed 0 2])"
if {$level eq "cls_top"} {
  set partition_chains [expr {$count(WALKER_CHAINS) + 4 * $count(BANK_CHAINS)}]
  check {[llength $passing] == $partition_chains} \
    "[llength $passing] of $partition_chains partition chains pass through u_walker and u_bank0 to u_bank3 in order"
}

# SCAN ISOLATION
# The func mode's false paths from the scan inputs and to the SI pins rest on
# these two items: every load behind a scan_in port is an SI pin or a
# partition's scan input, and every scan flop's SE comes from scan_en, which
# the func mode holds low, so no SI is ever selected there.
set leaks {}
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] || [$port getNet] eq "NULL"} continue
  foreach load [other_loads [$port getNet]] {
    lappend leaks "[$port getName] -> $load"
  }
}
check {[llength $leaks] == 0} "scan_in ports reach only SI pins and partition scan inputs ([llength $leaks] other loads: [lrange $leaks 0 2])"

set enable [$block findBTerm scan_en]
set enable_nets [expr {$enable eq "NULL" ? {} : [buffered_nets [$enable getNet]]}]
set stray {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [lsearch -exact $enable_nets $net] < 0} {
    lappend stray [$inst getName]
  }
}
check {$enable ne "NULL" && [llength $stray] == 0} "every scan flop's SE is driven from scan_en through buffers ([llength $stray] not: [lrange $stray 0 2])"

puts "check_layout $level: $passes passed, $failures failed"
exit [expr {$failures > 0}]
