set failures 0
set passes 0
proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "PASS $what"
  } else {
    incr ::failures
    puts "FAIL $what"
  }
}

# UTILIZATION
# Standard cells with scan, taps and repair buffers, fill and decap left out,
# over the rows, which are the core less the macros and their halos.
proc utilization {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
  }
  set percent [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  return [dict create percent $percent cells $cell_area rows $row_area macros $macros]
}

# MACRO ORIENTATION
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc of_master {macros name} {
  set found {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $name} {
      lappend found $macro
    }
  }
  return $found
}

proc check_macro_orientation {level macros} {
  if {$level eq "cls_bank"} {
    set rows [lsort -command by_x [of_master $macros fakeram_256x128]]
    set nodes [of_master $macros fakeram_256x64]
    check {[llength $rows] == 6 && [llength $nodes] == 1} "six row SRAMs and one node SRAM"
    set index 0
    foreach macro $rows {
      set want [expr {$index % 2 ? "R0" : "MY"}]
      check {[$macro getOrient] eq $want} "[$macro getName] is $want in facing pairs ([$macro getOrient])"
      incr index
    }
    foreach node $nodes {
      check {[$node getOrient] eq "MY"} "[$node getName] faces the pin strip ([$node getOrient])"
      check {[by_x $node [lindex $rows end]] > 0} "[$node getName] lies east of the row SRAMs"
    }
  }

  # Descriptor SRAMs on the north edge of the core and register files on the
  # south edge, both tiers in port order from west to east. A descriptor is
  # MY, with its pins east, unless it stands against the east edge of the
  # core and faces west.
  if {$level eq "cls_walker"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    foreach macro $macros {
      regexp {g_port\\?\[(\d+)\\?\]} [$macro getName] -> port
      dict lappend ports $port $macro
    }
    check {[dict size $ports] == 3} "macros in three port groups"
    set previous_descriptor ""
    set previous_store ""
    foreach port [lsort -integer [dict keys $ports]] {
      set group [dict get $ports $port]
      set descriptor [of_master $group fakeram7_64x256]
      set stores [lsort -command by_x [of_master $group fakeregfile_64x64]]
      check {[llength $descriptor] == 1 && [llength $stores] == 3} "port $port has a descriptor SRAM and three register files"
      set box [[lindex $descriptor 0] getBBox]
      set orient [[lindex $descriptor 0] getOrient]
      set at_east [expr {[$core xMax] - [$box xMax] < 0.1 * $dbu}]
      check {[$core yMax] - [$box yMax] < 0.1 * $dbu && ($orient eq "MY" || ($orient eq "R0" && $at_east))} \
        "port $port descriptor SRAM stands on the north edge, facing into the core ($orient)"
      foreach store $stores {
        set store_box [$store getBBox]
        check {[$store_box yMin] - [$core yMin] < 0.1 * $dbu} "[$store getName] stands on the south edge"
      }
      if {$previous_descriptor ne ""} {
        check {[by_x [lindex $descriptor 0] $previous_descriptor] > 0 && [by_x [lindex $stores 0] $previous_store] > 0} \
          "port $port lies east of port [expr {$port - 1}] in both tiers"
      }
      set previous_descriptor [lindex $descriptor 0]
      set previous_store [lindex $stores end]
    }
  }

  # Every bank copy turns its pin edge to the walker.
  if {$level eq "cls_top"} {
    set want {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180 u_walker R0}
    set found {}
    foreach macro $macros {
      dict set found [$macro getName] $macro
    }
    dict for {name orient} $want {
      if {![dict exists $found $name]} {
        check 0 "$name is placed"
        continue
      }
      set macro [dict get $found $name]
      check {[$macro getOrient] eq $orient} "$name is $orient ([$macro getOrient])"
    }
  }
}

# PINS
# An expected side per pin and, on the side edges, a height range in um.
# The top's key and result pins lie at the mouths of the middle channel,
# whose heights the caller puts in middle_low and middle_high. The bank's
# pins stand in the band of its east edge from 0 to 62 um above its south
# edge (flow/cls_bank/pins_spread.tcl), and the walker's copies of them in
# the same band measured from the middle channel.
set bank_pin_band 62.0
proc pin_rule {level name} {
  global die_height walker_base bank_height middle_channel middle_low middle_high bank_pin_band
  if {$level eq "cls_bank"} {
    return [list right 0 $bank_pin_band]
  }
  if {$level eq "cls_top"} {
    switch -glob $name {
      key_*   { return [list left $middle_low $middle_high] }
      res_*   { return [list right $middle_low $middle_high] }
      default { return [list bottom 0 0] }
    }
  }
  regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base index
  set low [expr {$bank_height - $walker_base}]
  set high [expr {$low + $middle_channel}]
  switch -glob $base {
    req_valid  { set bank [expr {$index % 4}] }
    req_data   { set bank [expr {$index / (3 * 149)}] }
    crd_return { set bank [expr {$index / 3}] }
    rsp_valid  { set bank $index }
    rsp_data   { set bank [expr {$index / 66}] }
    key_*      { return [list left [expr {$low - 10}] [expr {$high + 10}]] }
    res_*      { return [list right [expr {$low - 10}] [expr {$high + 10}]] }
    default    { return [list bottom 0 0] }
  }
  set side [expr {$bank % 2 ? "right" : "left"}]
  if {$bank < 2} {
    return [list $side $high [expr {$high + $bank_pin_band}]]
  }
  return [list $side [expr {$low - $bank_pin_band}] $low]
}

proc check_pins {level block} {
  global side_layers south_layers
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set misplaced {}
  set bad_layers {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$bterm getName]
    lassign [pin_rule $level $name] side low high
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend misplaced "$name (no single pin)"
      continue
    }
    set pin [lindex $pins 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set edge ""
    if {[$box xMin] <= [$die xMin]} { set edge left }
    if {[$box xMax] >= [$die xMax]} { set edge right }
    if {[$box yMin] <= [$die yMin]} { set edge bottom }
    if {[$box yMax] >= [$die yMax]} { set edge top }
    set height [expr {($y - [$die yMin]) / $dbu}]
    # A pin is snapped to a track, so its centre may stand up to 0.05 um
    # outside the band that the placer was given.
    if {$edge ne $side || ($side in {left right} && ($height < $low - 0.05 || $height > $high + 0.05))} {
      lappend misplaced [format "%s (%s at %.1f um)" $name $edge $height]
    }
    set allowed [expr {$side in {left right} ? $side_layers : $south_layers}]
    if {$layer ni $allowed} {
      lappend bad_layers "$name ($layer)"
    }
  }
  check {[llength $misplaced] == 0} "$pin_count pins on their sides ([llength $misplaced] off: [lrange $misplaced 0 4])"
  check {[llength $bad_layers] == 0} "pins on their layers ([llength $bad_layers] off: [lrange $bad_layers 0 4])"
}

# SCAN CHAINS
# Every SI pin, partition scan_in pin or scan_out port reached from a net
# through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# A net and every net that buffers drive from it.
proc buffered_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [lsearch -exact $found $net] >= 0} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Every input pin behind a net and its buffers that is neither an SI pin, a
# partition scan_in pin nor a buffer.
proc other_loads {net} {
  set found {}
  foreach each [buffered_nets $net] {
    foreach iterm [$each getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master] || ([string match SDFH* $master] && $pin eq "SI")
          || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} continue
      lappend found "[$inst getName]/$pin"
    }
  }
  return $found
}

# A chain is traced from a scan_in port through the SI-QN link of every scan
# flop until it reaches a scan_out port. Returns the flops and where the
# trace ended: a scan_out port, a partition scan_in pin or the reason it
# stopped.
proc trace_chain {port limit} {
  set net [$port getNet]
  set flops {}
  set end ""
  while {$net ne "NULL" && [llength $flops] <= $limit} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind in {port partition}} {
      set end $object
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  return [list $flops $end]
}
