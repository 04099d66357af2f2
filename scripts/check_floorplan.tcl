set level $::env(CHECK_LEVEL)
set project [file normalize [file dirname [info script]]/..]

# TARGETS
# Pin heights on the walker follow the top floorplan: banks 111.51 um tall, an
# 11.88 um middle channel, the walker centred on that channel.
set target(cls_bank,utilization) 50.0
set target(cls_bank,chains) BANK_CHAINS
set target(cls_walker,utilization) 53.0
set target(cls_walker,chains) WALKER_CHAINS
set utilization_tolerance 1.0
set final_bank_utilization 56.0
set halo 2.0
set target(cls_bank,pin_clear) 10.0
set target(cls_walker,pin_clear) 3.9
set max_chain 300
set max_slvt 35.0
set side_layers {M4 M6}
set south_layers {M3 M5}
set bank_height 111.51
set middle_channel 11.88

source $project/scripts/floorplan_rules.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_height [expr {[$die dy] / $dbu}]
set walker_base [expr {$bank_height + ($middle_channel - $die_height) / 2.0}]
check {[$block getName] eq $level} "design is $level ([$block getName])"

# UTILIZATION
set usage [utilization $block]
set cell_area [dict get $usage cells]
set row_area [dict get $usage rows]
set macros [dict get $usage macros]
set utilization [dict get $usage percent]
# The final revision's bank keeps the base outline and may reach 56%.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final" && $level eq "cls_bank"} {
  check {$utilization <= $final_bank_utilization} \
    [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows), at most %.1f%% in the final revision" \
      $utilization $cell_area $row_area $final_bank_utilization]
} else {
  check {abs($utilization - $target($level,utilization)) <= $utilization_tolerance} \
    [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows), target %.1f%%" \
      $utilization $cell_area $row_area $target($level,utilization)]
}

# MACRO KEEP-OUTS
# No macro overlaps another or the halo of one whose pins face it, and no
# standard cell lies inside a halo.
proc grown {box margin} {
  global dbu
  set d [expr {round($margin * $dbu)}]
  return [list [expr {[$box xMin] - $d}] [expr {[$box yMin] - $d}] [expr {[$box xMax] + $d}] [expr {[$box yMax] + $d}]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
# The pin edge of a fakeram is west at R0 and east at MY.
proc pin_zone {inst depth} {
  global dbu
  set box [$inst getBBox]
  set d [expr {round($depth * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $d}] [$box yMax]]
  }
  return [list [expr {[$box xMin] - $d}] [$box yMin] [$box xMin] [$box yMax]]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  lassign [grown $box 0] x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  check {$x0 >= $cx0 - 50 && $y0 >= $cy0 - 50 && $x1 <= $cx1 + 50 && $y1 <= $cy1 + 50} "$name inside the core"
  check {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$macro getPlacementStatus])"
  set clear 1
  foreach other $macros {
    if {$other eq $macro} continue
    if {[overlap [grown $box 0] [grown [$other getBBox] 0]] || [overlap [pin_zone $macro $target($level,pin_clear)] [grown [$other getBBox] 0]]} {
      set clear 0
    }
  }
  check $clear "$name keeps $target($level,pin_clear) um clear in front of its pins and overlaps no macro"
}

set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell [grown [$inst getBBox] 0]
  foreach macro $macros {
    if {[overlap $cell [grown [$macro getBBox] [expr {$halo - 0.01}]]]} {
      lappend intruders [$inst getName]
    }
  }
}
check {[llength $intruders] == 0} "no cell inside a ${halo} um macro halo ([llength $intruders] found: [lrange $intruders 0 4])"

# MACRO ORIENTATION
check_macro_orientation $level $macros

# PINS
check_pins $level $block

# ROUTING LAYERS
set settings [read [open $project/flow/$level/config.mk]]
check {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M6\s*$} $settings]} "flow routes signals up to M6"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
check {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M6"} "supply pins on M6 only ([lsort -unique $supply_pins])"
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend high_wires [$net getName]
      }
    }
  }
}
check {[llength $high_wires] == 0} "no supply wire above M6"

# VT MIX
set cells 0
set slvt 0
set slvt_sequential {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
      lappend slvt_sequential [$inst getName]
    }
  }
}
check {100.0 * $slvt / $cells <= $max_slvt} [format "SLVT %.1f%% of %d cells, at most %.0f%%" [expr {100.0 * $slvt / $cells}] $cells $max_slvt]
check {[llength $slvt_sequential] == 0} "no SLVT flop or clock gate ([llength $slvt_sequential])"

# SCAN CHAINS
# A chain is traced from scan_in[i] through buffers and the SI-QN link of
# every scan flop until it reaches a scan_out port.
set package [read [open $project/rtl/common/cls_pkg.sv]]
regexp "localparam int $target($level,chains)\\s*=\\s*(\\d+)" $package -> chains_wanted

set scan_flops 0
set non_scan {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend non_scan [$inst getName]
  }
}
check {[llength $non_scan] == 0} "every flop is a scan flop ([llength $non_scan] are not: [lrange $non_scan 0 4])"

set chained 0
set chain 0
set lengths {}
set broken {}
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  lassign [trace_chain $port $scan_flops] flops end
  set length [llength $flops]
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "scan_in\[$chain\] ends at '$end' after $length flops"
  }
  lappend lengths $length
  incr chained $length
  incr chain
}
check {$chain == $chains_wanted} "$chain chains, $target($level,chains) = $chains_wanted"
check {[llength $broken] == 0} "each chain runs from scan_in\[i\] to scan_out\[i\] ([lrange $broken 0 2])"
check {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] <= $max_chain} \
  "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, at most $max_chain"
check {$chained == $scan_flops} "$chained of $scan_flops scan flops on a chain"

puts "check_floorplan $level: $passes passed, $failures failed"
exit [expr {$failures > 0}]
