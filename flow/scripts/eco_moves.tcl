# LISTED ECO MOVES
# A pass that makes the moves of the level's list (ECO_MOVES_LIST, under
# the flow folder; # for comments) on the routed database, splits clock
# nets whose pins read over ECO_CLOCK_SLEW_LIMIT ps at the slow corner
# (clock_slew.tcl), and routes only the nets whose pins changed again,
# among the kept wires. It repairs nothing else: it is meant for the last
# few misses of a level whose signoff fails on a handful of pins, each
# chosen on signoff's extraction (the level's run record gives the
# reasons). A line of the list is one of
#   connect INSTANCE PIN NET         the pin leaves its net for NET
#   buffer NET MASTER X Y            a buffer of MASTER at (X, Y) um drives
#                                    every load of NET, ports too
# The pass stops, writing nothing, on an entry that names nothing
# (FLW 1110, 1118), a hold miss at any corner after the moves (FLW 1111), a
# setup miss at the slow corner worse than before them (FLW 1117), a
# router that stops or leaves a violation (FLW 1112), or an unrouted net
# (FLW 1113).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
# The extraction is read before the SDC: the SDC's port budgets refer to
# the register nearest the mean clock arrival (-reference_pin), which it
# picks as it is read, and a session that reads the extraction after it
# picks that register on pin loads alone (walker-30's first start read
# port 0's receipt gate enable for bank 0 at -10.1 ps so, where signoff's
# order reads +10.1).
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner spef} $::env(ECO_SPEF) {
  log_cmd read_spef -corner $corner $spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(CLS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc eco_moves_report {file} {
  sta::redirect_file_begin $file
  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format end
  }
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
}
eco_moves_report $::env(REPORTS_DIR)/6_eco_before.rpt
set slow [lindex $::env(CORNERS) 0]
proc eco_moves_worst_setup {corner} {
  set path [lindex [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] 0]
  if {$path eq ""} { return 0.0 }
  return [get_property $path slack]
}
set setup_before [eco_moves_worst_setup $slow]

proc eco_moves_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [eco_moves_net_pins $net]
}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
log_cmd global_route -start_incremental

# THE LISTED MOVES
set list $::env(FLOW_DIR)/$::env(ECO_MOVES_LIST)
set channel [open $list]
set lines [split [read $channel] \n]
close $channel
set added {}
foreach line $lines {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  switch -- [lindex $line 0] {
    connect {
      lassign $line - name pin_name net_name
      set cell [get_cells -quiet $name]
      # The database escapes the brackets of a name that STA's does not.
      set net [$block findNet $net_name]
      if {$net eq "NULL" && [llength [get_nets -quiet $net_name]] == 1} {
        set net [sta::sta_to_db_net [get_nets $net_name]]
      }
      if {[llength $line] != 4 || [llength $cell] != 1 || $net eq "NULL"} {
        utl::error FLW 1110 "Entry '$line' of $list names no single cell or net."
      }
      set iterm [[sta::sta_to_db_inst $cell] findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1110 "Entry '$line' of $list names no connected pin."
      }
      set old [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $net
      utl::info FLW 1114 "$name/$pin_name moves from $old to $net_name."
    }
    buffer {
      lassign $line - net_name master x y
      set net [get_nets -quiet $net_name]
      if {[llength $line] != 5 || [llength $net] != 1 || [get_lib_cells -quiet */$master] eq ""} {
        utl::error FLW 1110 "Entry '$line' of $list names no single net or no cell."
      }
      set name eco_buffer_[llength $added]
      log_cmd insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net $net \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      # insert_buffer appends a number to the names that it is given.
      set driver [[$block findNet [get_full_name $net]] getFirstOutput]
      if {$driver eq "NULL" || ![string match $name* [[$driver getInst] getName]]} {
        utl::error FLW 1110 "Entry '$line' of $list: no new buffer drives $net_name."
      }
      lappend added [[$driver getInst] getName]
      utl::info FLW 1115 "[[$driver getInst] getName] ($master) at ($x, $y) um drives the loads of $net_name."
    }
    default {
      utl::error FLW 1110 "Entry '$line' of $list is no move."
    }
  }
}

# PLACEMENT
# Only the new cells move: every other cell is locked while they are
# legalized, here and in the clock net split below, and placed again after.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists cell_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# CLOCK-PIN SLEW
if {[info exists ::env(ECO_CLOCK_SLEW_LIMIT)] && $::env(ECO_CLOCK_SLEW_LIMIT) ne ""} {
  source $::env(FLOW_DIR)/scripts/clock_slew.tcl
}
log_cmd detailed_placement

# HOLD
# A split clock net reaches its moved sinks earlier, and their registers
# launch earlier: walker-30's first start read -0.8 ps of hold at FF into
# a configuration register's scan input after its two splits. A level
# that sets ECO_HOLD_MARGIN (ps) repairs hold to that margin with delay
# cells, which are freed for this alone. The new nets have no extraction
# in this session (they read as pin loads only, so the moved sinks read
# early), so this is a first look, and signoff judges them.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose
  log_cmd detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hold at every corner and setup at the slow one.
foreach corner $::env(CORNERS) {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] 0]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  if {$slack < 0} {
    utl::error FLW 1111 "Hold misses at $corner after the moves ([format %.1f $slack] ps at [get_full_name [get_property $path endpoint]]); the pass writes nothing."
  }
}
# Setup may not miss, or miss by more than before the moves.
set setup_after [eco_moves_worst_setup $slow]
if {$setup_after < 0 && $setup_after < $setup_before} {
  utl::error FLW 1117 "Setup misses after the moves ([format %.1f $setup_after] ps; [format %.1f $setup_before] ps before); the pass writes nothing."
}

# NETS TO ROUTE AGAIN
# A net loses its wires when its pins changed or one of its cells was
# added, moved or given another master; every other net keeps them.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
    dict set changed_cells $name 1
  }
}
# An earlier attempt whose router found a pin without an access point
# (DRT-1231) left the pins' cells in eco_access_cells.txt: every net of a
# cell within 2 um of one is routed again too, since the router picks the
# access points of abutting cells together (walker-30's first route
# stopped so on a register beside a split net's new buffer).
set marked {}
set access_cells $::env(OBJECTS_DIR)/eco_access_cells.txt
if {[file exists $access_cells]} {
  set channel [open $access_cells]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set reach [expr {2 * $dbu}]
  foreach name $names {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      utl::error FLW 1118 "Cell $name of $access_cells is not in the database."
    }
    set box [$cell getBBox]
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
          || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set marked [$net getName] 1 }
      }
    }
  }
  utl::info FLW 1119 "[dict size $marked] nets of the cells within 2 um of [llength $names] cells whose pins had no access point are routed again."
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [eco_moves_net_pins $net]
    || [dict exists $marked $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
      break
    }
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
utl::info FLW 1116 "[dict size $changed_cells] cells added or changed, [llength $added] buffers added, [llength $rerouted] nets to route again: $rerouted"
log_cmd global_route -end_incremental

# ROUTING
# Nets that keep their wires are routed at the default rule and get their
# rule back afterwards: the router checks kept clock wires against the
# rule's double spacing everywhere, also on the pin vias that the tree's
# route drew at the default rule. The rule changes no width.
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  lappend kept_rules $net $rule
  $net setNonDefaultRule NULL
}
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set route_log $::env(LOG_DIR)/6_eco_route.log
if {[catch {tee -file $route_log \
      [list detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1]} message]} {
  # The cells of pins without an access point go to the next attempt,
  # which the make recipe starts when it finds the retry mark.
  set channel [open $route_log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set cells {}
  foreach {- pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst ne "NULL"} { lappend cells [$inst getName] }
  }
  if {[llength $cells] > 0} {
    set channel [open $access_cells a]
    puts $channel [join $cells \n]
    close $channel
    close [open $::env(OBJECTS_DIR)/eco_retry w]
    utl::warn FLW 1120 "Pins without an access point on cells $cells: their neighbourhood is routed again in the next attempt."
  }
  utl::error FLW 1112 "The router stopped: $message"
}
foreach {net rule} $kept_rules {
  $net setNonDefaultRule $rule
}
set channel [open $drc_report]
set violations [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
close $channel
# Violations left name their nets' standard cells for the next attempt,
# as a pin without an access point does: walker-30's third start ended
# with one short on M3 between a descriptor read data net, routed again
# among the neighbours of a pin without an access point, and its SRAM.
if {$violations > 0} {
  set channel [open $drc_report]
  set cells {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} { lappend cells [[$iterm getInst] getName] }
    }
  }
  close $channel
  if {[llength $cells] > 0} {
    set channel [open $access_cells a]
    puts $channel [join [lsort -unique $cells] \n]
    close $channel
    close [open $::env(OBJECTS_DIR)/eco_retry w]
  }
  utl::error FLW 1112 "$violations routing violations left after the moves ($drc_report)."
}
if {![design_is_routed]} {
  utl::error FLW 1113 "Nets are left unrouted after the moves."
}

log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_moves_report $::env(REPORTS_DIR)/6_eco_after.rpt
