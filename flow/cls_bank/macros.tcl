# MACRO ROW
# The six row SRAMs and the node SRAM stand in one row along the north edge,
# away from the pin strip, the row SRAMs west to east in row order and the
# node SRAM last. An SRAM has all its pins on its west edge at R0, so the row
# SRAMs face each other in pairs (MY then R0) across a channel. A channel is
# sized for pin escape and the SRAM inputs' hold buffers: 6 um of rows
# between the halos, with M5 over the macros for the wires down to the way
# logic in the strip under the row. The node SRAM is MY and faces the strip
# of node ECC at the east edge.

set channel 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {[$core xMin] / double($dbu)}]

set row_macros {}
set node_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend row_macros [$inst getName] }
    fakeram_256x64  { lappend node_macros [$inst getName] }
  }
}
if {[llength $row_macros] != 6 || [llength $node_macros] != 1} {
  utl::error FLW 921 "Expected six row SRAMs and one node SRAM, found $row_macros and $node_macros."
}

set index 0
foreach name [concat [lsort -dictionary $row_macros] $node_macros] {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {[$core yMax] / double($dbu) - $height - 0.048}]
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set x [expr {$x + $width + ($index % 2 ? 0 : $channel)}]
  incr index
}
