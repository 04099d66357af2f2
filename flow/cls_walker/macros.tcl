# MACRO TIERS
# The SRAMs stand along the north and south edges so that the slots, ports
# and retirement logic share one open region between them. The side edges
# carry the bank pins only between the two tiers. The descriptor SRAMs form
# the north tier, west to east by port. The first two are MY, each with its
# pins facing a channel on its east that opens south into the logic. The
# third is R0 against the east edge and shares the second channel, because
# its pins facing the east edge met the bank 1 pins there and overflowed.
# The nine register files form the south tier, in facing pairs (MY then R0)
# across channels that open north, grouped by port from west to east.

set descriptor_channel 10.0
set store_channel 8.4
set back_gap 4.0      ;# two halos between the backs of neighbouring pairs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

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
if {[dict size $descriptors] != 3 || [llength [concat {*}[dict values $key_stores]]] != 9} {
  utl::error FLW 931 "Expected one descriptor SRAM and three register files for each of three ports, found $descriptors and $key_stores."
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# NORTH TIER
set x $core_west
set ports [lsort -integer [dict keys $descriptors]]
foreach port $ports {
  set descriptor [dict get $descriptors $port]
  lassign [macro_size $block $descriptor] width height
  set y [expr {$core_north - $height - 0.048}]
  if {$port == [lindex $ports end]} {
    place_macro -macro_name $descriptor -location [list [expr {$core_east - $width}] $y] -orientation R0
  } else {
    place_macro -macro_name $descriptor -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $descriptor_channel}]
  }
}

# SOUTH TIER
set stores {}
foreach port [lsort -integer [dict keys $key_stores]] {
  lappend stores {*}[lsort -dictionary [dict get $key_stores $port]]
}
lassign [macro_size $block [lindex $stores 0]] width height
set pairs [expr {[llength $stores] / 2}]
set single [expr {[llength $stores] % 2}]
set tier_width [expr {[llength $stores] * $width + ($pairs + $single) * $store_channel + ($pairs - 1) * $back_gap}]
if {$tier_width > $core_east - $core_west} {
  utl::error FLW 933 "The register file tier needs $tier_width um, wider than the core."
}

# A lone last register file is R0 and faces a channel of its own.
set x [expr {$core_west + ($core_east - $core_west - $tier_width) / 2.0}]
set y [expr {$core_south + 0.048}]
for {set index 0} {$index < [llength $stores]} {incr index} {
  set store [lindex $stores $index]
  if {$index == 2 * $pairs} {
    set x [expr {$x - $back_gap + $store_channel}]
    place_macro -macro_name $store -location [list $x $y] -orientation R0
  } elseif {$index % 2 == 0} {
    place_macro -macro_name $store -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $store_channel}]
  } else {
    place_macro -macro_name $store -location [list $x $y] -orientation R0
    set x [expr {$x + $width + $back_gap}]
  }
}

# CONFIGURATION CHANNEL
# The descriptor write data pull the configuration registers into the
# channel east of port 0's descriptor SRAM. In walker-13 the tree's hold
# repair then found no site for 68 cells there (DPL-0036), 65 of them
# between 35 and 45 um across and 150 and 170 um up. A soft blockage keeps
# the global placer out of the channel and leaves it to the buffers that
# the SRAM pins and the repairs add.
set first [$block findInst [dict get $descriptors [lindex $ports 0]]]
set second [$block findInst [dict get $descriptors [lindex $ports 1]]]
set blockage [odb::dbBlockage_create $block [[$first getBBox] xMax] [[$first getBBox] yMin] \
  [[$second getBBox] xMin] [$core yMax]]
$blockage setSoft
