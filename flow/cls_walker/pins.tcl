# PINS
# The walker is centred on the middle channel, so heights on the side edges
# follow from the bank height (111.51 um) and the 11.88 um channel. Every bank has its pins
# in the 62 um of its inner edge nearest that channel. Each bank's request
# valids, request data copy, credits and responses face it: banks 0 and 2 on
# the west edge, 1 and 3 on the east, the north banks above the channel and
# the south banks below it. A pin beside the register file tier leaves on M5
# and M6 over it, since the register files block M1 to M4 only and stand
# 1.9 um in from the side edges. Keys enter west and results leave east at the
# channel. Configuration, events, scan, clock and reset leave south, towards
# the top's region under the walker.

set bank_height 111.51
set channel 11.88
set block [ord::get_db_block]
set die [$block getDieArea]
set walker_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
set walker_base [expr {$bank_height + ($channel - $walker_height) / 2.0}]
set banks 4
set ports 3
set request_width 149
set response_width 66

set channel_low [expr {$bank_height - $walker_base}]
set channel_high [expr {$channel_low + $channel}]
set band(middle) [list [expr {$channel_low - 10.0}] [expr {$channel_high + 10.0}]]

# The south pins use the register files' channels, the only parts of the
# south edge that the register file tier leaves open.
set dbu [$block getDbUnitsPerMicron]
set openings {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < $channel_low} {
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

# BANK-FACING PINS
# Every request, credit and response pin of the walker stands at the height
# of the bank pin that its net reaches, on the same layer, so that each of
# these nets crosses the channel straight. Heights come from the bank pin
# table and are snapped to the walker's own tracks.
set tech [[ord::get_db] getTech]
set die_width [expr {[$die dx] / double($dbu)}]
foreach layer {M4 M6} {
  set tracks($layer) [lsort -integer -unique [[$block findTrackGrid [$tech findLayer $layer]] getGridY]]
}
proc snap {grid height dbu} {
  set target [expr {round($height * $dbu)}]
  set index [lsearch -sorted -integer -bisect $grid $target]
  set best [lindex $grid [expr {max($index, 0)}]]
  set next [lindex $grid [expr {$index + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} {
    set best $next
  }
  return [expr {$best / double($dbu)}]
}

set table [open $::env(FLOW_DIR)/cls_walker/bank_pins.txt]
foreach line [split [read $table] "\n"] {
  if {[regexp {^(\S+) (M\d) ([\d.]+) ([\d.]+) ([\d.]+)$} $line -> name layer height width depth]} {
    set bank_pin($name) [list $layer $height $width $depth]
  }
}
close $table

set taken {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base index]} {
    continue
  }
  switch -glob $base {
    req_valid  { set bank [expr {$index % $banks}]; set facing "req_valid\[[expr {$index / $banks}]\]" }
    req_data   { set bank [expr {$index / ($ports * $request_width)}]; set facing "req_data\[[expr {$index % ($ports * $request_width)}]\]" }
    crd_return { set bank [expr {$index / $ports}]; set facing "crd_return\[[expr {$index % $ports}]\]" }
    rsp_valid  { set bank $index; set facing rsp_valid }
    rsp_data   { set bank [expr {$index / $response_width}]; set facing "rsp_data\[[expr {$index % $response_width}]\]" }
    key_*      { lappend group(key) $name; continue }
    res_*      { lappend group(result) $name; continue }
    VDD - VSS  { continue }
    default    { lappend group(south) $name; continue }
  }
  if {![info exists bank_pin($facing)]} {
    utl::error FLW 942 "No bank pin $facing in the bank pin table for $name."
  }
  lassign $bank_pin($facing) layer height width depth
  if {$bank < 2} {
    set height [expr {$channel_high + $height}]
  } else {
    set height [expr {$channel_low - $height}]
  }
  if {![info exists tracks($layer)]} {
    utl::error FLW 944 "Bank pin $facing is on $layer, which the walker does not use for side pins."
  }
  set height [snap $tracks($layer) $height $dbu]
  set x [expr {$bank % 2 == 0 ? 0.0 : $die_width}]
  if {"$x $layer $height" in $taken} {
    utl::error FLW 943 "$name lands on a track already taken ($layer at $height um)."
  }
  lappend taken "$x $layer $height"
  place_pin -pin_name $name -layer $layer -location [list $x $height] -pin_size [list $width $depth] \
    -force_to_die_boundary
}

proc constrain {edge range pins} {
  if {$range eq "*"} {
    set region "$edge:*"
  } else {
    set region [format "%s:%.3f-%.3f" $edge {*}$range]
  }
  set_io_pin_constraint -region $region -pin_names $pins
}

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
