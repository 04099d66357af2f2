# UNGATED TREE
# Shared by the tree stage (cts_repair.tcl, CLS_UNGATED_BALANCE) and the
# ECO (eco_timing.tcl, ECO_UNGATED_BALANCE).

# Whether a clock net belongs to the ungated tree: it is the clock port's
# net, or buffers and inverters lead up to that.
proc ungated {net} {
  global ungated_net
  set name [$net getName]
  if {[info exists ungated_net($name)]} {
    return $ungated_net($name)
  }
  set result 0
  if {[llength [$net getBTerms]] > 0} {
    set result 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set result [ungated [$input getNet]]
          }
        }
      }
    }
  }
  set ungated_net($name) $result
  return $result
}

# The ungated registers' mean arrival less the mean of all registers.
proc ungated_offset {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    if {![ungated [$iterm getNet]]} continue
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 1028 "No ungated register found for the tree balance."
  }
  return [expr {$sum / $count - [dict get $means $corner]}]
}

# Parasitics after a change: the tree stage estimates them; an ECO (with
# ECO_SPEF) reads its extraction again, which leaves new nets without
# parasitics. Estimating in an ECO mixes the two sources, and the repair
# after it stops (EST-0104, or GRT-0703 in the incremental global route).
proc ungated_parasitics {} {
  if {[info exists ::env(ECO_SPEF)]} {
    foreach {spef_corner spef} $::env(ECO_SPEF) {
      read_spef -corner $spef_corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
}

# The tree builder balances the register tree against the clock gates'
# tree with a chain of delay buffers ahead of the register tree's root.
# Buffers come out of that chain one at a time while the ungated registers
# lie more than 15 ps after the mean of all registers and each one taken
# out brings them nearer. The tree stage stops at a chain net with other
# loads. With SHARED = 1 (the ECO) the root moves up past such a buffer
# too, which then keeps its other loads: the final bank's chain had SRAM
# and register loads on its last two nets, and its ungated registers came
# 62.9 ps after the mean.
proc ungated_balance {corner {shared 0}} {
  set block [ord::get_db_block]
  # the buffer that drives the register tree's root net, behind the chain
  set root_net [$block findNet clk_regs]
  set root ""
  if {$root_net ne "NULL"} {
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
      }
    }
  }
  if {$root eq ""} {
    utl::error FLW 1029 "No driver of the register tree's root net clk_regs."
  }
  set offset [ungated_offset $corner]
  set bypassed 0
  while {$offset > 15e-12} {
    set input [[$root findITerm A] getNet]
    set driver [lindex [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    set alone [expr {[llength [$input getITerms]] == 2}]
    if {!$alone && !$shared} break
    set delay_buffer [$driver getInst]
    [$root findITerm A] connect [[$delay_buffer findITerm A] getNet]
    ungated_parasitics
    set moved [ungated_offset $corner]
    if {abs($moved) >= abs($offset)} {
      [$root findITerm A] connect $input
      ungated_parasitics
      break
    }
    if {$alone} {
      odb::dbInst_destroy $delay_buffer
      odb::dbNet_destroy $input
    }
    set offset $moved
    incr bypassed
  }
  utl::info FLW 1030 [format "Ungated registers %.1f ps from the mean of all registers, %d delay buffers taken out." \
    [expr {$offset * 1e12}] $bypassed]
}
