# CLOCK GATES BELOW THEIR BRANCH'S FIRST BUFFER
# The tree stage builds each gated clock net's own tree below its clock
# gate, so a gate is clocked one or more buffer levels ahead of its
# registers, and its enable, checked at the gate's clock pin, has that much
# less time than a register's data. In walker-27's first ECO pass 24 of the
# 35 setup misses on signoff's extraction were clock gate enables: port 2's
# receipt gate for bank 0 at -77.7 ps (clocked at 276.5 ps, its registers at
# 408 to 435 ps) and 20 slots' best-rule gates down to -51.5 ps (slot 20's
# gate at 338.7 ps, its 17 registers at 431 to 438 ps behind two levels of
# BUFx8).
#
# A level that sets ECO_GATE_LATE (ps) takes each clock gate whose enable
# has less setup slack than that at the slow corner, and whose gated net
# drives one clock buffer alone, and swaps the two: the buffer is driven by
# the gate's clock net and drives the gate's clock pin, and the gate, sized
# to ECO_GATE_LATE_CELL, drives the buffer's old net from the buffer's old
# place. The registers keep a chain of one gate and one buffer, so their
# arrival moves only by the difference in drive; the gate's clock pin comes
# one buffer later. The enable's hold check moves by as much; the hold
# repair after it sees that.
#
# A swapped gate whose enable then reads more than ECO_GATE_ENABLE_SLEW ps
# of slew gets a buffer (ECO_GATE_ENABLE_BUFFER) beside the enable's driver,
# which then drives the buffer alone: port 2's receipt gate's enable was
# driven by an OAI21x1, the largest OAI21 that the don't-use list leaves,
# over 19.2 fF of wire at 205.6 ps of slew, for 91.2 ps of library setup,
# and repair could not buffer it (RSZ-0075).
#
# Nets that change here lose their extracted parasitics in this session;
# the route that follows (ECO_FRESH_ROUTE) times them again.

# Times here are in the SDC's unit, ps.
set gate_late_limit $::env(ECO_GATE_LATE)
set gate_cell [[ord::get_db] findMaster $::env(ECO_GATE_LATE_CELL)]
if {$gate_cell eq "NULL"} {
  utl::error FLW 1080 "ECO_GATE_LATE_CELL $::env(ECO_GATE_LATE_CELL) is not a master in the database."
}
set enable_slew_limit $::env(ECO_GATE_ENABLE_SLEW)
set enable_buffer [lindex [get_lib_cells $::env(ECO_GATE_ENABLE_BUFFER)] 0]
if {$enable_buffer eq ""} {
  utl::error FLW 1081 "ECO_GATE_ENABLE_BUFFER $::env(ECO_GATE_ENABLE_BUFFER) is not a Liberty cell."
}

# Enable pins of clock gates below the limit, from the slow corner's
# end-format report.
set gate_pins {}
foreach pin [failing_ends $slow max $gate_late_limit] {
  if {![regexp {/ENA$} $pin]} continue
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || ![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} continue
  lappend gate_pins $pin
}
utl::info FLW 1082 "[llength $gate_pins] clock gate enables below $gate_late_limit ps of setup slack at $slow."

set swapped {}
foreach pin $gate_pins {
  set gate [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  set gate_name [$gate getName]
  set clock_in [$gate findITerm CLK]
  set clock_out [$gate findITerm GCLK]
  set leaf_net [$clock_in getNet]
  set gated_net [$clock_out getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    utl::warn FLW 1083 "$gate_name: gated net drives [llength $loads] pins; left as it is."
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set buffer_master [[$buffer getMaster] getName]
  set buffer_in [$buffer findITerm A]
  set buffer_out [$buffer findITerm Y]
  if {![string match "BUF*" $buffer_master] || $buffer_in eq "NULL" || $buffer_out eq "NULL"} {
    utl::warn FLW 1084 "$gate_name: gated net drives $buffer_master [$buffer getName]; left as it is."
    continue
  }
  set branch_net [$buffer_out getNet]
  set gate_place [$gate getLocation]
  set buffer_place [$buffer getLocation]
  set before [format %.1f [get_property [get_pins $pin] slack_max]]

  $clock_in disconnect
  $clock_out disconnect
  $buffer_in disconnect
  $buffer_out disconnect
  $buffer_in connect $leaf_net
  $buffer_out connect $gated_net
  $clock_in connect $gated_net
  $clock_out connect $branch_net
  set gate_master [[$gate getMaster] getName]
  $gate swapMaster $gate_cell
  $gate setLocation {*}$buffer_place
  $buffer setLocation {*}$gate_place
  $gate setPlacementStatus PLACED
  $buffer setPlacementStatus PLACED
  lappend swapped $pin
  utl::info FLW 1085 "$gate_name ($gate_master to [$gate_cell getName]) now below $buffer_master [$buffer getName]; enable slack was $before ps."
}
utl::info FLW 1086 "[llength $swapped] clock gates swapped with the buffer below them."

# A swapped gate whose net now drives only clock buffers, each driving
# registers (and the tree's load cells) alone, at most ECO_GATE_LATE_SINKS
# registers in all, goes one level further down: the registers move onto
# the gate's own net, the first of those buffers moves ahead of the gate's
# clock pin, and the others and the load cells go. The registers again keep
# a chain of one gate and two buffers; the gate's clock pin comes another
# buffer later. Slot 20's best-rule gate drives two BUFx8 and 17 registers
# so.
set gate_late_sinks [expr {[info exists ::env(ECO_GATE_LATE_SINKS)] ? $::env(ECO_GATE_LATE_SINKS) : 0}]
set lowered 0
foreach pin $swapped {
  set gate [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  set gate_name [$gate getName]
  set clock_in [$gate findITerm CLK]
  set gate_net [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  set load_cells {}
  set eligible 1
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
      set eligible 0
      break
    }
    lappend buffers $inst
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[string match "clkload*" [$load_inst getName]]} {
        lappend load_cells $load_inst
      } elseif {[[$load_inst getMaster] isSequential] || [string match "*CLK" [[$load getMTerm] getName]]} {
        lappend sinks $load
      } else {
        set eligible 0
      }
    }
  }
  if {!$eligible || [llength $buffers] == 0 || [llength $sinks] > $gate_late_sinks} continue
  foreach load_cell $load_cells {
    odb::dbInst_destroy $load_cell
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gate_net
  }
  set ahead [lindex $buffers 0]
  set ahead_net [[$ahead findITerm Y] getNet]
  foreach buffer [lrange $buffers 1 end] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  set feed_net [$clock_in getNet]
  [$ahead findITerm A] disconnect
  $clock_in disconnect
  [$ahead findITerm A] connect $feed_net
  $clock_in connect $ahead_net
  $ahead setLocation {*}[$gate getLocation]
  $ahead setPlacementStatus PLACED
  incr lowered
  utl::info FLW 1090 "$gate_name now drives its [llength $sinks] registers; [$ahead getName] ahead of it, [expr {[llength $buffers] - 1}] buffers and [llength $load_cells] load cells removed."
}
utl::info FLW 1091 "$lowered clock gates moved down to their registers."

# Enables of swapped gates that slew too slowly get a buffer at their driver.
set buffered 0
foreach pin $swapped {
  set enable [get_pins $pin]
  set gate_name [get_full_name [$enable instance]]
  set slew [get_property $enable slew_max]
  if {$slew eq "" || $slew <= $enable_slew_limit} continue
  set net [get_nets -of_objects $enable]
  set driver ""
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    utl::warn FLW 1087 "$gate_name: its enable net has no driving cell; not buffered."
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name eco_gate_enable_$buffered
  log_cmd insert_buffer -buffer_cell $enable_buffer -net $net -load_pins [list $enable] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  utl::info FLW 1088 [format "%s: enable slew %.1f ps; buffer %s at its driver %s." \
    $gate_name $slew $name [[$driver getInst] getName]]
  incr buffered
}
utl::info FLW 1089 "$buffered clock gate enables buffered at their drivers."
