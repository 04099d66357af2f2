# MACRO COLUMN
# Each issue port has its own band in a column at the middle of the walker,
# port 0 at the north. In a band the descriptor SRAM (MY, pins east) faces
# the key store register files (R0, pins west) across the channel where the
# key is masked and hashed. The column stays clear of the west and east
# edges, which carry the bank and key pins, and ends above the south edge,
# which carries the request bus.

set channel 18.0   ;# descriptor to key store, 14 um of rows
set gap 4.0        ;# between register files, halos only, for their pin escapes
set band_gap 8.0   ;# between port bands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set descriptors {}
set key_stores {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {g_port\\?\[(\d+)\\?\]} $name -> port]} {
    continue
  }
  switch [[$inst getMaster] getName] {
    fakeram7_64x256   { dict set descriptors $port $name }
    fakeregfile_64x64 { dict lappend key_stores $port $name }
  }
}
if {[dict size $descriptors] != 3} {
  utl::error FLW 931 "Expected one descriptor SRAM for each of three ports, found $descriptors."
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set top [expr {[$core yMax] / double($dbu) - 0.048}]
foreach port [lsort -integer [dict keys $descriptors]] {
  set descriptor [dict get $descriptors $port]
  set stores [lsort -dictionary [dict get $key_stores $port]]
  lassign [macro_size $block $descriptor] desc_width desc_height
  lassign [macro_size $block [lindex $stores 0]] store_width store_height

  set band_width [expr {$desc_width + $channel + [llength $stores] * ($store_width + $gap) - $gap}]
  set x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - $band_width / 2.0}]
  set y [expr {$top - $desc_height}]
  place_macro -macro_name $descriptor -location [list $x $y] -orientation MY

  set x [expr {$x + $desc_width + $channel}]
  foreach store $stores {
    place_macro -macro_name $store -location [list $x [expr {$top - $store_height}]] -orientation R0
    set x [expr {$x + $store_width + $gap}]
  }
  set top [expr {$y - $band_gap}]
}
