# LATE PORT REGISTERS
# The port skew pass (port_skew.tcl) delays early port registers; a late one
# cannot be delayed into place. Here each port register more than
# ECO_PORT_LATE ps after its clock's mean register arrival at the slow
# corner moves to another leaf net of the same branch, the nearest one
# within 40 um whose registers arrive at least 10 ps inside that limit and
# no earlier than the port skew target before the mean. A branch
# is the tree below one clock gate, or the free tree: nets are followed up
# through buffers to the first other driver. bank-18 had 4 of 607 port
# registers up to 44.6 ps late at SS (limit 41.65), and bank-18f 26 of 614,
# the reset register up to 65.9 ps late.
# Needs port_skew.tcl sourced first (port_register_clock_pins).
set port_late_limit [expr {$::env(ECO_PORT_LATE) * 1e-12}]
set port_late_target [expr {$::env(PORT_SKEW_TARGET) * 1e-12}]
set port_late_gain 10e-12
set port_late_reach [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set port_late_corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

# The net at the head of a net's branch: up through buffers and inverters.
proc port_late_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return [$net getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
  return [$net getName]
}

# DELAY BUFFER BYPASS
# A late port register with no earlier leaf net of its branch may sit behind
# a delay buffer that the tree builder put ahead of its clock gate. With
# ECO_PORT_LATE_BYPASS = 1 the nearest such buffer up its clock path (a
# delaybuf_* with one load) is bypassed, and kept out if the register then
# lies nearer the mean and no more port registers lie beyond ECO_PORT_LATE
# either side of it than before. bank-19f's signoff had one staging register
# 49.3 ps late (limit 41.65), behind three delay buffers ahead of its gate.
proc port_late_outside {clock port_pins} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $::port_late_corner]
  set outside 0
  dict for {pin corners} $pins {
    if {![dict exists $corners $::port_late_corner] || [get_full_name $pin] ni $port_pins} continue
    if {abs([dict get $corners $::port_late_corner] - $mean) > $::port_late_limit} {
      incr outside
    }
  }
  return [list $outside $mean]
}
proc port_late_offset {iterm clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $::port_late_corner]
  dict for {pin corners} $pins {
    if {[sta::sta_to_db_pin $pin] eq $iterm && [dict exists $corners $::port_late_corner]} {
      return [expr {[dict get $corners $::port_late_corner] - $mean}]
    }
  }
  return ""
}
proc port_late_reread {} {
  foreach {spef_corner spef} $::env(ECO_SPEF) {
    read_spef -corner $spef_corner $spef
  }
}
proc port_late_bypass {iterm offset clock} {
  set register [[$iterm getInst] getName]
  set net [$iterm getNet]
  set delay_buffer ""
  for {set depth 0} {$depth < 32 && $delay_buffer eq ""} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
      set delay_buffer $inst
      break
    }
    # up through buffers and through a clock gate's clock input
    set input NULL
    if {[string match ICG* $master]} {
      set input [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
    }
    if {$input eq "NULL"} break
    set net $input
  }
  if {$delay_buffer eq ""} {
    return 0
  }
  lassign [port_late_outside $clock $::port_pins] outside_before
  set output [[$delay_buffer findITerm Y] getNet]
  set load ""
  foreach candidate [$output getITerms] {
    if {![$candidate isOutputSignal]} {
      set load $candidate
    }
  }
  set input [[$delay_buffer findITerm A] getNet]
  $load connect $input
  port_late_reread
  set moved [port_late_offset $iterm $clock]
  lassign [port_late_outside $clock $::port_pins] outside_after
  if {$moved eq "" || abs($moved) >= abs($offset) || $outside_after > $outside_before} {
    $load connect $output
    port_late_reread
    utl::warn FLW 1059 [format "Port register %s (%.1f ps late): bypassing %s gave %s ps and %d port registers outside, against %d; it stays." \
      $register [expr {$offset * 1e12}] [$delay_buffer getName] \
      [expr {$moved eq "" ? "no arrival" : [format %.1f [expr {$moved * 1e12}]]}] $outside_after $outside_before]
    return 0
  }
  utl::info FLW 1060 [format "Port register %s (%.1f ps late): %s bypassed, now %.1f ps; %d port registers outside, %d before." \
    $register [expr {$offset * 1e12}] [$delay_buffer getName] [expr {$moved * 1e12}] $outside_after $outside_before]
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $output
  return 1
}

set port_pins [port_register_clock_pins]
set moved 0
set stuck 0
set bypassed 0
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_property $clock name]] name pins means
  if {![dict exists $means $port_late_corner]} continue
  set mean [dict get $means $port_late_corner]
  # Each leaf net's mean offset from the clock's mean, with its branch and
  # the location of its driver.
  set offsets {}
  set counts {}
  set late {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $port_late_corner]} continue
    set offset [expr {[dict get $corners $port_late_corner] - $mean}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net_name [[$iterm getNet] getName]
    dict incr counts $net_name
    if {![dict exists $offsets $net_name]} {
      dict set offsets $net_name 0.0
    }
    dict set offsets $net_name [expr {[dict get $offsets $net_name] + $offset}]
    if {[get_full_name $pin] in $port_pins && $offset > $port_late_limit} {
      lappend late $iterm $offset
    }
  }
  if {[llength $late] == 0} continue
  set leaves {}
  dict for {net_name sum} $offsets {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaves $net_name [list [port_late_root $net] \
      [expr {$sum / [dict get $counts $net_name]}] $x $y]
  }
  foreach {iterm offset} $late {
    set net_name [[$iterm getNet] getName]
    set root [port_late_root [$iterm getNet]]
    lassign [[$iterm getInst] getLocation] rx ry
    set best {}
    set best_distance {}
    dict for {candidate entry} $leaves {
      lassign $entry candidate_root candidate_offset x y
      if {$candidate eq $net_name || $candidate_root ne $root} continue
      if {$candidate_offset > $port_late_limit - $port_late_gain || $candidate_offset < -$port_late_target} continue
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance > $port_late_reach} continue
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set register [[$iterm getInst] getName]
    if {$best eq ""} {
      if {[info exists ::env(ECO_PORT_LATE_BYPASS)] && $::env(ECO_PORT_LATE_BYPASS)
          && [port_late_bypass $iterm $offset [get_property $clock name]]} {
        incr bypassed
        continue
      }
      utl::warn FLW 1039 "Port register $register ([format %.1f [expr {$offset * 1e12}]] ps late) has no leaf net of its branch within reach and the target; it stays."
      incr stuck
      continue
    }
    $iterm connect [$block findNet $best]
    utl::info FLW 1040 "Port register $register ([format %.1f [expr {$offset * 1e12}]] ps late) moves from $net_name to $best ([format %.1f [expr {[lindex [dict get $leaves $best] 1] * 1e12}]] ps)."
    incr moved
  }
}
utl::info FLW 1041 "$moved late port registers moved to earlier leaf nets, $bypassed behind a bypassed delay buffer, $stuck left."
if {$moved > 0} {
  # The extraction is read again; the new nets have no parasitics until the
  # ECO routes them (an estimate here mixes the two sources, EST-0104).
  foreach {spef_corner spef} $::env(ECO_SPEF) {
    read_spef -corner $spef_corner $spef
  }
}
