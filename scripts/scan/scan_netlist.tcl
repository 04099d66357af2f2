# NETLIST AND CHAIN TRACE
# Each chain is followed from its scan_in port through buffers, inverters and
# scan flops to a scan_out port. A hardened block's scan_in[k] pin continues
# at its scan_out[k] pin.

read_db $::env(SCAN_ODB)

# Taps, fillers and decaps have no signal pin and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

set block [ord::get_db_block]
set max_steps 5000

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^INV} $master]
}

# Output net of a one-input cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CHAIN ENDPOINTS OF A NET
# Returns a list of {kind object inverting} reached through buffers and
# inverters: flop (an SI pin), hop (a block's scan_in pin) or port (a BTerm).
proc endpoints {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverting
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverting]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverting]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend found [list hop [list $inst $chain] $inverting]
      } elseif {[is_buffer $master]} {
        lappend queue [list [output_net $inst] $inverting]
      } elseif {[is_inverter $master]} {
        lappend queue [list [output_net $inst] [expr {!$inverting}]]
      }
    }
  }
  return $found
}

# TRACE
# One line a chain: "chain I flops N inverting M end PORT hops {INSTANCE MASTER K ...}" or "chain I broken REASON".
set trace [open $::env(SCAN_TRACE) w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inverting 0
  set hops {}
  set visited {}
  set result ""
  for {set step 0} {$step < $max_steps} {incr step} {
    set found [endpoints $net]
    if {[llength $found] != 1} {
      set names {}
      foreach item $found {
        lappend names "[lindex $item 0]"
      }
      set result "broken [llength $found] endpoints after $flops flops ($names)"
      break
    }
    lassign [lindex $found 0] kind object parity
    set inverting [expr {$inverting + $parity}]
    if {$kind eq "port"} {
      set result "flops $flops inverting $inverting end $object hops {$hops}"
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $visited $name]} {
        set result "broken loop at $name"
        break
      }
      dict set visited $name 1
      incr flops
      incr inverting
      set net [[$object findITerm QN] getNet]
    } else {
      lassign $object inst index
      lappend hops [$inst getName] [[$inst getMaster] getName] $index
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
  }
  if {$result eq ""} {
    set result "broken longer than $max_steps steps"
  }
  puts $trace "chain $chain $result"
}

# FLOPS OF THE LEVEL
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  }
}
puts $trace "scan_flops $scan_flops plain_flops $plain_flops"
close $trace
exit
