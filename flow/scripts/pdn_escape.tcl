# READ PIN ESCAPE BESIDE THE DESCRIPTOR SRAMS
# A descriptor SRAM has all its read data pins in the lowest 12.3 um of its
# pin edge, on M4 at the 48 nm pitch. The first core strap pair beside that
# edge stands 2.0 to 2.6 um from it, and its via stacks from the M2 rails to
# M5 put M3 and M4 shapes on every rail. The read data wires leave the edge
# on M4 and turn down on M3 in the 2 um between the edge and that column:
# walker-17 to walker-19 all ended their detailed route with shorts between
# read data nets and those stacks at the lowest pins of port 1's SRAM, and
# walker-19's global route had its largest overflow there.
#
# Here the stacks below M5 leave a zone beside the read pins of each SRAM
# named in PDN_ESCAPE_CELLS: from the pin edge PDN_ESCAPE_DEPTH um into the
# channel, and from PDN_ESCAPE_DEPTH um below the macro to 1 um above its
# last read pin. The straps stay, and the rails in the zone draw their
# current along M1 and M2 from the next stacks, one strap pitch away.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($::env(PDN_ESCAPE_DEPTH) * $dbu)}]
set pin_reach [expr {round($::env(PDN_ESCAPE_PIN_HEIGHT) * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
set m5_number [$m5 getRoutingLevel]

# Each zone is x0 y0 x1 y1 in database units.
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(PDN_ESCAPE_CELLS)} continue
  set box [$inst getBBox]
  # The master's pins are on its west edge; MY puts them on the east.
  switch [$inst getOrient] {
    R0 { set x0 [expr {[$box xMin] - $depth}]; set x1 [$box xMin] }
    MY { set x0 [$box xMax]; set x1 [expr {[$box xMax] + $depth}] }
    default {
      utl::error FLW 1050 "[$inst getName] stands [$inst getOrient]; the escape zone knows R0 and MY only."
    }
  }
  lappend zones [list $x0 [expr {[$box yMin] - $depth}] $x1 [expr {[$box yMin] + $pin_reach}] [$inst getName]]
}
if {[llength $zones] == 0} {
  utl::error FLW 1051 "No instance of $::env(PDN_ESCAPE_CELLS) for the read pin escape."
}

# A shape belongs to a stack below M5 when it is a via whose top layer is
# under M5 or a wire on M3 or M4 (the stacks' landing pads); the M1 and M2
# rails, the M1-M2 vias along them, and the M4-M5 via of a stack that
# lands on an SRAM's M4 bar (inside the macro, outside every zone) stay.
proc stack_shape {box m5_number} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    set bottom [[$via getBottomLayer] getRoutingLevel]
    set top [[$via getTopLayer] getRoutingLevel]
    return [expr {$bottom >= 2 && $top <= $m5_number}]
  }
  set level [[$box getTechLayer] getRoutingLevel]
  return [expr {$level == 3 || $level == 4}]
}

foreach zone $zones {
  lassign $zone x0 y0 x1 y1 name
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        if {![stack_shape $box $m5_number]} continue
        # A via or pad reaching out of the zone is part of a stack outside it.
        if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  if {$removed == 0} {
    utl::error FLW 1052 "No stack shape found beside the read pins of $name: the zone misses the strap it is meant to clear."
  }
  utl::info FLW 1053 [format "%s: %d stack shapes below M5 removed in %.2f-%.2f x %.2f-%.2f um." \
    $name $removed [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
