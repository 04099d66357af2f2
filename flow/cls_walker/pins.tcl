# PINS
# The walker's north edge is level with the north banks' and its south edge
# stands above the die's, so heights on the side edges follow from the bank
# height (97.47 um) and the 11.88 um middle channel. Every bank has its pins
# on the half of its inner edge nearest that channel. Each bank's request
# valids, request data copy, credits and responses face it: banks 0 and 2 on
# the west edge, 1 and 3 on the east, the north banks above the channel and
# the south banks below it. Keys enter west and results leave east at the
# channel. Configuration, events, scan, clock and reset leave south, towards
# the top's region under the walker.

set bank_height 97.47
set channel 11.88
set block [ord::get_db_block]
set die [$block getDieArea]
set walker_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
set walker_base [expr {2 * $bank_height + $channel - $walker_height}]
set banks 4
set ports 3
set request_width 149
set response_width 66

set channel_low [expr {$bank_height - $walker_base}]
set channel_high [expr {$channel_low + $channel}]
set band(south) [list [expr {$channel_low - $bank_height / 2.0}] $channel_low]
set band(north) [list $channel_high [expr {$channel_high + $bank_height / 2.0}]]
set band(middle) [list [expr {$channel_low - 10.0}] [expr {$channel_high + 10.0}]]

# The bank bands stop 2.5 um short of the SRAM tiers, which stand flush with
# the side edges. The south pins use the register files' channels, the only
# parts of the south edge that the tier leaves open.
set dbu [$block getDbUnitsPerMicron]
set clearance 2.5
set openings {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  if {$south > $channel_high} {
    lset band(north) 1 [expr {min([lindex $band(north) 1], $south - $clearance)}]
  } elseif {$north < $channel_low} {
    lset band(south) 0 [expr {max([lindex $band(south) 0], $north + $clearance)}]
    lappend openings [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set openings [lsort -real -index 0 $openings]
set gaps {}
for {set i 1} {$i < [llength $openings]} {incr i} {
  set west [expr {[lindex $openings [expr {$i - 1}] 1] + 1.0}]
  set east [expr {[lindex $openings $i 0] - 1.0}]
  if {$east - $west >= 2.0} {
    lappend gaps [list $west $east]
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base index]} {
    continue
  }
  switch -glob $base {
    req_valid  { set bank [expr {$index % $banks}] }
    req_data   { set bank [expr {$index / ($ports * $request_width)}] }
    crd_return { set bank [expr {$index / $ports}] }
    rsp_valid  { set bank $index }
    rsp_data   { set bank [expr {$index / $response_width}] }
    key_*      { lappend group(key) $name; continue }
    res_*      { lappend group(result) $name; continue }
    VDD - VSS  { continue }
    default    { lappend group(south) $name; continue }
  }
  lappend group(bank$bank) $name
}

proc constrain {edge range pins} {
  if {$range eq "*"} {
    set region "$edge:*"
  } else {
    set region [format "%s:%.3f-%.3f" $edge {*}$range]
  }
  set_io_pin_constraint -region $region -pin_names $pins
}

constrain left $band(north) $group(bank0)
constrain right $band(north) $group(bank1)
constrain left $band(south) $group(bank2)
constrain right $band(south) $group(bank3)
constrain left $band(middle) $group(key)
constrain right $band(middle) $group(result)
if {[llength $gaps] == 0} {
  utl::error FLW 941 "No opening in the register file tier for the south pins."
}
set south_pins [lsort -dictionary $group(south)]
set share [expr {int(ceil([llength $south_pins] / double([llength $gaps])))}]
foreach gap $gaps {
  set pins [lrange $south_pins 0 [expr {$share - 1}]]
  set south_pins [lrange $south_pins $share end]
  if {[llength $pins] > 0} {
    constrain bottom $gap $pins
  }
}
