# TOP REGIONS
# Each group of the top's own logic belongs in the region that the data flow
# gives it. The regions serve as placement guides: after global placement
# every member that lies outside its region is moved to the nearest point
# inside, and detailed placement legalizes from there. Fences would not do,
# since global placement does not converge with fences this narrow and the
# detailed placer keeps every other cell out of a fence, which fills the
# channels.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]

proc placed_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  set bounds($name) [placed_box $name]
}
set bounds(walker) $bounds(u_walker)

proc add_region {name region_box pattern} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [lmap value $region_box {expr {round($value * $dbu)}}] left bottom right top
  set members 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    incr members
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, $left), $right - [$master getWidth])}]
    set inside_y [expr {min(max($y, $bottom), $top - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  if {$members == 0} {
    utl::error FLW 946 "Region $name matches no instance of $pattern."
  }
  utl::info FLW 947 [format "Region %s {%.2f %.2f %.2f %.2f}: %d members, %d moved into it." \
    $name {*}$region_box $members $moved]
}

proc group_area {pattern} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Fan-out and return registers of each bank, in the channel segment that
# faces it, over the height that the bank and the walker share.
foreach {bank side} {0 west 1 east 2 west 3 east} {
  lassign $bounds(u_bank$bank) bank_left bank_bottom bank_right bank_top
  lassign $bounds(walker) walker_left walker_bottom walker_right walker_top
  if {$side eq "west"} {
    set left $bank_right
    set right $walker_left
  } else {
    set left $walker_right
    set right $bank_left
  }
  add_region bank${bank}_channel \
    [list $left [expr {max($bank_bottom, $walker_bottom)}] $right [expr {min($bank_top, $walker_top)}]] \
    "^u_(fanout|return)$bank\\."
}

# Key and result slices at the mouths of the middle channel, each as long
# as its cells need at 30% of the channel's rows.
set slice_density 0.3
set middle_bottom [expr {max([lindex $bounds(u_bank2) 3], [lindex $bounds(u_bank3) 3])}]
set middle_top [expr {min([lindex $bounds(u_bank0) 1], [lindex $bounds(u_bank1) 1])}]
set middle_height 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [$core xMin] && [$box yMin] >= $middle_bottom * $dbu && [$box yMax] <= $middle_top * $dbu} {
    set middle_height [expr {$middle_height + [$box dy] / $dbu}]
  }
}
foreach {slice side} {key west result east} {
  set pattern "^u_${slice}_slice\\."
  set length [expr {max(10.0, [group_area $pattern] / $slice_density / $middle_height)}]
  if {$side eq "west"} {
    set region_box [list $core_left $middle_bottom [expr {$core_left + $length}] $middle_top]
  } else {
    set region_box [list [expr {$core_right - $length}] $middle_bottom $core_right $middle_top]
  }
  add_region ${slice}_slice $region_box $pattern
}

# AXI4-Lite slave, configuration master, error counters and the reset
# pipeline under the walker, between the south banks.
add_region under_walker \
  [list [lindex $bounds(u_bank2) 2] $core_bottom [lindex $bounds(u_bank3) 0] [lindex $bounds(walker) 1]] \
  {^u_(axi|config|errors|reset)\.}
