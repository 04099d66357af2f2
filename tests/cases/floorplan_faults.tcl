read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc first_macro {block master} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
}

proc move_pin {bterm layer x y} {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x - 24}] [expr {$y - 24}] [expr {$x + 24}] [expr {$y + 24}]
  $pin setPlacementStatus PLACED
}

switch $::env(FAULT) {
  macro_orientation {
    set macro [first_macro $block $::env(FAULT_MACRO)]
    $macro setPlacementStatus PLACED
    $macro setOrient [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
    $macro setPlacementStatus LOCKED
  }
  pin_side {
    set bterm [$block findBTerm rst_n]
    set die [$block getDieArea]
    move_pin $bterm [$tech findLayer M4] [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]
  }
  pin_layer {
    set bterm [$block findBTerm rst_n]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    move_pin $bterm [$tech findLayer M7] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  broken_chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  joined_chains {
    # Joins chain 1 behind chain 0: scan_out[0] loses its driver.
    set tail [[$block findBTerm "scan_out\[0\]"] getNet]
    set head [[$block findBTerm "scan_in\[1\]"] getNet]
    foreach iterm [$head getITerms] {
      $iterm connect $tail
    }
  }
  halo {
    set macro [first_macro $block $::env(FAULT_MACRO)]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 2700}]
        break
      }
    }
  }
  macro_overlap {
    set macro [first_macro $block $::env(FAULT_MACRO)]
    foreach inst [$block getInsts] {
      if {[$inst isBlock] && $inst ne $macro} {
        $macro setPlacementStatus PLACED
        $macro setLocation {*}[$inst getLocation]
        $macro setPlacementStatus LOCKED
        break
      }
    }
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  utilization {
    set index 0
    foreach row [$block getRows] {
      if {[incr index] % 4 == 0} {
        odb::dbRow_destroy $row
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUT)
