# PINS
# Keys enter at the west mouth of the middle channel and results leave at
# its east mouth, on M4 and M6. Everything else (AXI4-Lite, scan, clocks and
# resets) is on the south edge under the walker, on M5, where the region of
# the register port lies and both side channels start.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc edges {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set middle_bottom [expr {max([lindex [edges u_bank2] 3], [lindex [edges u_bank3] 3])}]
set middle_top [expr {min([lindex [edges u_bank0] 1], [lindex [edges u_bank1] 1])}]
set south_left [lindex [edges u_bank2] 2]
set south_right [lindex [edges u_bank3] 0]

set groups {key {} result {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    VDD - VSS { continue }
    key_*     { dict lappend groups key $name }
    res_*     { dict lappend groups result $name }
    default   { dict lappend groups south $name }
  }
}

set middle_range [format "%.3f-%.3f" $middle_bottom $middle_top]
set south_range [format "%.3f-%.3f" $south_left $south_right]
set_io_pin_constraint -region "left:$middle_range" -pin_names [dict get $groups key]
set_io_pin_constraint -region "right:$middle_range" -pin_names [dict get $groups result]
set_io_pin_constraint -region "bottom:$south_range" -pin_names [dict get $groups south]
