source $::env(SCRIPTS_DIR)/load.tcl

# DATABASE AND PARASITICS
# The routed database is timed on signoff's extracted parasitics, one file
# a corner, rather than on estimates.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
set ::clock_tree_built 1
log_cmd read_sdc $::env(CLS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(ECO_SPEF) {
  log_cmd read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc report_slack {file} {
  sta::redirect_file_begin $file
  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 40 -format end
  }
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
}

# Endpoint pins below a slack at one corner, from the end-format report.
proc failing_ends {corner side limit} {
  set file $::env(OBJECTS_DIR)/eco_ends.rpt
  report_checks -scenes $corner -path_delay $side -group_path_count 100000 \
    -slack_max $limit -format end > $file
  set ends {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
      lappend ends $pin
    }
  }
  close $channel
  return $ends
}

report_slack $::env(REPORTS_DIR)/6_eco_before.rpt

# STATE BEFORE THE CHANGES
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
set cells_before [llength [$block getInsts]]
log_cmd global_route -start_incremental

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK NETS
# The top aligns its partitions' clock pins again on the extraction
# (ECO_PARTITION_ALIGN = 1, cls_top/partition_align.tcl).
if {[env_var_equals ECO_PARTITION_ALIGN 1]} {
  source $::env(FLOW_DIR)/cls_top/partition_align.tcl
}
# A level that sets ECO_UNGATED_BALANCE = 1 takes delay buffers out of the
# chain ahead of the ungated register tree, as the tree stage may, here on
# the extracted parasitics: bank-18's ungated leaf nets came 27 to 45 ps
# after the mean of all registers at SS, and with them its late port
# registers, since the tree stage had not balanced them.
if {[env_var_equals ECO_UNGATED_BALANCE 1]} {
  source $::env(FLOW_DIR)/scripts/ungated_balance.tcl
  ungated_balance $slow 1
}

# PORT REGISTERS
# Early port registers get buffers on their clock pins as after the tree,
# here on the extracted parasitics (ECO_PORT_SKEW = 1): bank-17's tree
# stage found none early, and its routed layout had 24 up to 63 ps early.
if {[env_var_equals ECO_PORT_SKEW 1]} {
  source $::env(FLOW_DIR)/scripts/port_skew.tcl
  # Late port registers move to earlier leaf nets of their branch
  # (ECO_PORT_LATE, in ps after the mean; port_late.tcl).
  if {[info exists ::env(ECO_PORT_LATE)] && $::env(ECO_PORT_LATE) ne ""} {
    source $::env(FLOW_DIR)/scripts/port_late.tcl
  }
}

# A level that sets ECO_CLOCK_SLEW_LIMIT splits clock nets whose clock pins
# read more than that slew at the slow corner (clock_slew.tcl). It comes
# after the port passes, since a split net has no extracted parasitics
# until it is routed, and its registers would read early there.
if {[info exists ::env(ECO_CLOCK_SLEW_LIMIT)] && $::env(ECO_CLOCK_SLEW_LIMIT) ne ""} {
  source $::env(FLOW_DIR)/scripts/clock_slew.tcl
}

# A level that sets ECO_GATE_LATE swaps each clock gate whose enable has
# less setup slack than that with the buffer below it (gate_late.tcl). It
# comes after the clock passes, which read every clock net's extraction.
if {[info exists ::env(ECO_GATE_LATE)] && $::env(ECO_GATE_LATE) ne ""} {
  source $::env(FLOW_DIR)/scripts/gate_late.tcl
}

# A level with slew misses repairs them first (ECO_REPAIR_DESIGN = 1),
# to ECO_SLEW_MARGIN percent under the limit where that is set: repaired to
# the limit itself on the extracted parasitics, bank-18 still read 6 pins up
# to 0.351 ns against 0.32 at SS once routed again.
if {[env_var_equals ECO_REPAIR_DESIGN 1]} {
  set slew_margin {}
  if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
    set slew_margin [list -slew_margin $::env(ECO_SLEW_MARGIN)]
  }
  # scan_en is held at 0 by case analysis in the functional SDC, and the
  # repair leaves a net with a constant value as it is, while signoff's
  # electrical checks still judge its slew (the final bank's clock gates'
  # SE pins read 0.322 ns against 0.32 at SS). The repair sees it free.
  unset_case_analysis [get_ports scan_en]
  log_cmd repair_design -verbose {*}$slew_margin
  set_case_analysis 0 [get_ports scan_en]
}

# A level that sets ECO_SETUP_SIZING_ONLY = 1 repairs setup by sizing, Vt
# and pin swaps alone, which keep every net and its extracted parasitics.
# A new net has none in this session, so the repair reads it as pin loads
# only: in top-25f's second pass a cloned NOR2x1 drove 17 fF of routed wire
# with 275 ps of slew, and the flow's extraction after the route read
# -56.2 ps where the repair had left +6.0.
set setup_moves {}
if {[env_var_equals ECO_SETUP_SIZING_ONLY 1]} {
  set setup_moves {-skip_gate_cloning -skip_buffering -skip_buffer_removal}
}
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent 2 -verbose {*}$setup_moves
if {[env_var_equals ECO_HOLD_TRIM 1]} {
  source $::env(FLOW_DIR)/scripts/hold_trim.tcl
}
# The delay cells are freed for hold repair alone: freed before the slew
# and setup repair, they were its buffers too, and two HB1xp67 cells put
# 250 ps into the final bank's reset path to the stash's clock gate
# (bank-18f, -71.5 ps at SS).
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent 2 -verbose

# Hold repair can stop with endpoints left (RSZ-0064). Each gets a delay
# cell of its own in front of the endpoint pin.
# The cell comes once a corner; insert_buffer takes one.
set delay_cell [lindex [get_lib_cells $::env(ECO_DELAY_CELL)] 0]
set added 0
foreach pin [failing_ends $fast min 0] {
  set net [get_nets -of_objects [get_pins $pin]]
  set name eco_hold_$added
  log_cmd insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_pins $pin] \
    -buffer_name $name -net_name ${name}_net
  incr added
}
utl::info FLW 981 "$added delay cells added where hold repair left endpoints."

# STRONG CLOCK BUFFERS OFF THE CORE'S EDGE ROWS
# A level that sets ECO_CLOCK_EDGE_KEEPOUT (um) moves each SRAM clock buffer
# and SRAM tier clock buffer that stands nearer than that to the core's
# north or south edge inward to that distance, and legalization places it.
# The rails of the core's outermost rows are the weakest of the grid:
# walker-20's signoff read 10.4 mV (1.49%) on VSS at the north tier's
# BUFx16f, which legalization had put in the top row of a channel beside
# port 1's SRAM buffer, 5.0 mV at port 0's SRAM buffer in the same row, and
# under 0.5 mV two rails lower.
set edge_moved 0
if {[info exists ::env(ECO_CLOCK_EDGE_KEEPOUT)] && $::env(ECO_CLOCK_EDGE_KEEPOUT) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set keepout [expr {round($::env(ECO_CLOCK_EDGE_KEEPOUT) * $dbu)}]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sram_clkbuf_* $name] && ![string match sram_tier_clkbuf_* $name]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set new_y $y
    if {[$box yMax] > [$core yMax] - $keepout} {
      set new_y [expr {[$core yMax] - $keepout - ([$box yMax] - [$box yMin])}]
    } elseif {[$box yMin] < [$core yMin] + $keepout} {
      set new_y [expr {[$core yMin] + $keepout}]
    }
    if {$new_y == $y} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $x $new_y
    incr edge_moved
    utl::info FLW 1061 [format "%s moved from %.2f to %.2f um, %.1f um from the core's edge." $name \
      [expr {$y / double($dbu)}] [expr {$new_y / double($dbu)}] $::env(ECO_CLOCK_EDGE_KEEPOUT)]
  }
  utl::info FLW 1062 "$edge_moved SRAM clock buffers moved off the core's edge rows."
}

# PLACEMENT
# Cells that were already placed are held, so only new, resized and moved
# cells move and few routed nets are disturbed.
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists cell_before($name)]} continue
  if {$cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# FRESH ROUTE
# A level that sets ECO_FRESH_ROUTE = 1 routes every net again from a new
# global route, through the flow's own route stages, in place of an
# incremental route of the changed nets among the kept wires: walker-20's
# ECO rerouted 4,066 changed nets so and read 89,786 violations at 90% of
# the router's first round, where walker-20's own route from a global
# route had gone from 45,947 violations to none in 20 rounds. The session
# writes the repaired placement without wires as the ECO folder's tree
# stage, and the make recipe runs the route and final stages from it.
# Every signal net with wires loses them; the count comes back.
proc destroy_signal_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}
if {[env_var_equals ECO_FRESH_ROUTE 1]} {
  set destroyed [destroy_signal_wires $block]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || $cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  utl::info FLW 1063 "ECO_FRESH_ROUTE: $changed cells added or changed, [expr {[llength [$block getInsts]] - $cells_before}] cells added; $destroyed nets lose their wires and go to a new global route."
  write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
  write_db $::env(RESULTS_DIR)/4_cts.odb
  report_slack $::env(REPORTS_DIR)/6_eco_after.rpt
  exit
}

# NETS TO ROUTE AGAIN
# A net loses its wires when its pins changed, or when one of its cells
# was added, moved or given another master. Every other net keeps its wires.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
    dict set changed_cells $name 1
  }
}
# Nets that the detailed router left with a violation (ECO_ROUTE_DRC, its
# report) are routed again too: walker-16 held one short for 17 rounds.
set marked {}
if {[info exists ::env(ECO_ROUTE_DRC)] && $::env(ECO_ROUTE_DRC) ne ""} {
  set channel [open $::env(ECO_ROUTE_DRC)]
  foreach line [split [read $channel] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 1010 "Net $name of $::env(ECO_ROUTE_DRC) is not in the database."
      }
      dict set marked $name 1
    }
  }
  close $channel
  utl::info FLW 1011 "[dict size $marked] nets with routing violations are routed again."
}
# Nets of pins that an earlier attempt's router found without an access
# point (DRT-1231) lose their wires too: bank-17f's ECO stopped on the scan
# input of a register whose net it had not touched.
set access_file $::env(OBJECTS_DIR)/eco_access_nets.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 1023 "Net $name of $access_file is not in the database."
    }
    dict set marked $name 1
  }
  close $channel
  utl::info FLW 1024 "[dict size $marked] nets routed again, with those of pins that had no access point."
}
# The cells of such pins name a neighbourhood too: every net of a cell
# within 2 um of one loses its wires as well. bank-19's ECO stopped three
# times, each time on another pin of the same dense patch of compare
# registers and hold cells, after the failing pin's net alone was rerouted.
set access_cells_file $::env(OBJECTS_DIR)/eco_access_cells.txt
if {[file exists $access_cells_file]} {
  set channel [open $access_cells_file]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set near_cells 0
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      utl::error FLW 1047 "Cell $name of $access_cells_file is not in the database."
    }
    set box [$cell getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
      incr near_cells
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set marked [$net getName] 1
      }
    }
  }
  close $channel
  utl::info FLW 1048 "[dict size $marked] nets routed again, with those of the $near_cells cells around pins that had no access point."
}
# A level that sets ECO_REROUTE_NEAR (um) routes again every net of every
# cell in the row of an added or changed cell and within that reach of it.
# The router chooses its access points for a run of abutting cells in a
# row together, so a cell that the ECO left in place can get other access
# points beside a changed one, and its kept wires then end where the router
# finds no access point: walker-23's incremental route stopped so on a scan
# enable pin, then on a data pin, of registers that it had not touched
# (DRT-1231). These nets keep their guides: their wires go after the
# incremental global route, which would otherwise route them all again
# (walker-24's first start, with the rows above and below counted too,
# marked 35,976 nets and was still in the global route after 25 minutes).
if {[info exists ::env(ECO_REROUTE_NEAR)] && $::env(ECO_REROUTE_NEAR) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_REROUTE_NEAR) * $dbu)}]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set near_marked 0
  set near_cells [dict create]
  set near_nets [dict create]
  foreach name [dict keys $changed_cells] {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} continue
    set box [$cell getBBox]
    set x0 [expr {([$box xMin] - $reach) / $bin - 1}]
    set x1 [expr {([$box xMax] + $reach) / $bin}]
    set y0 [expr {([$box yMin] - $reach) / $bin - 1}]
    set y1 [expr {([$box yMax] + $reach) / $bin}]
    for {set bx $x0} {$bx <= $x1} {incr bx} {
      for {set by $y0} {$by <= $y1} {incr by} {
        if {![dict exists $bins "$bx,$by"]} continue
        foreach other [dict get $bins "$bx,$by"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
              || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
          dict set near_cells [$other getName] 1
        }
      }
    }
  }
  foreach name [dict keys $near_cells] {
    if {[dict exists $changed_cells $name]} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {![dict exists $marked [$net getName]] && ![dict exists $near_nets [$net getName]]} {
        dict set near_nets [$net getName] 1
        incr near_marked
      }
    }
  }
  if {[dict size $changed_cells] > 0 && $near_marked == 0} {
    utl::error FLW 1068 "ECO_REROUTE_NEAR found no net of a cell near the [dict size $changed_cells] changed cells."
  }
  utl::info FLW 1069 "ECO_REROUTE_NEAR: $near_marked more nets to route again on their guides, those of the [dict size $near_cells] cells in a changed cell's row within $::env(ECO_REROUTE_NEAR) um of it."
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]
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
  lappend rerouted $net
}
utl::info FLW 982 "[dict size $changed_cells] cells added or changed, [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $rerouted] nets to route again."
log_cmd global_route -end_incremental
if {[info exists near_nets]} {
  set destroyed 0
  foreach name [dict keys $near_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1075 "ECO_REROUTE_NEAR: $destroyed nets near changed cells lose their wires and are routed again on their guides."
}
# A level that sets ECO_REROUTE_ALL = 1 routes every net again on the
# global route's guides, which only the changed nets get anew: walker-18's
# ECO rerouted 2,406 nets among the kept wires and its router stood at 1,000
# violations after eight rounds of up to ten minutes. The wires go after the
# incremental global route, so that it routes only the changed nets again.
if {[env_var_equals ECO_REROUTE_ALL 1]} {
  set destroyed [destroy_signal_wires $block]
  utl::info FLW 1022 "ECO_REROUTE_ALL: $destroyed more nets lose their wires and are routed again on their guides."
}

# ROUTING
# The router checks a clock net's wires read from the database against the
# net's non-default spacing everywhere, also on the pin vias that the tree's
# own route drew at the default rule, so every clock trunk shows spacing
# errors and the router tears up nets that were clean. Nets that keep their
# wires are routed at the default rule and get their rule back afterwards.
# The clock tree's rule only doubles the spacing, so no wire changes width.
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  lappend kept_rules $net $rule
  $net setNonDefaultRule NULL
}
utl::info FLW 993 "[expr {[llength $kept_rules] / 2}] nets keep their wires and are routed at the default rule."

# A failed route leaves the database as it was before routing, kept for
# reading. Routing again in the same session would start from the router's
# own state of the failed run, not from the database.
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set route_log $::env(LOG_DIR)/6_eco_route.log
set route_rounds 64
if {[info exists ::env(ECO_ROUTE_ROUNDS)] && $::env(ECO_ROUTE_ROUNDS) ne ""} {
  set route_rounds $::env(ECO_ROUTE_ROUNDS)
}
set route [list detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1]
if {[catch {tee -file $route_log $route} message]} {
  write_db $::env(RESULTS_DIR)/6_eco_failed.odb
  # A pin without an access point names a net for the next attempt, which
  # the make recipe starts when it finds the retry mark.
  set channel [open $route_log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set added {}
  set cells {}
  foreach {- pin} $pins {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::warn FLW 1026 "Pin $pin of the router's log is not in the database."
      continue
    }
    lappend cells [$inst getName]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend added [[$iterm getNet] getName]
  }
  if {[llength $added] > 0} {
    set channel [open $access_file a]
    puts $channel [join $added \n]
    close $channel
    set channel [open $access_cells_file a]
    puts $channel [join $cells \n]
    close $channel
    close [open $::env(OBJECTS_DIR)/eco_retry w]
    utl::warn FLW 1025 "Pins without an access point on nets $added: they lose their wires in the next attempt."
  }
  error $message
}
foreach {net rule} $kept_rules {
  $net setNonDefaultRule $rule
}
set violations [llength [regexp -all -inline -line {^violation type:} [read [set channel [open $drc_report]]]]]
close $channel
# A level may name a number of router violations that its ECO leaves in
# place (ECO_ROUTE_VIOLATIONS_LEFT): the walker's router has held one at the
# lower corner of port 1's descriptor SRAM, between its read data nets and a
# VDD via stack on M3, in walker-17, walker-18 and walker-19. The database
# is then written with them, and signoff's layout checks judge them.
set allowed 0
if {[info exists ::env(ECO_ROUTE_VIOLATIONS_LEFT)] && $::env(ECO_ROUTE_VIOLATIONS_LEFT) ne ""} {
  set allowed $::env(ECO_ROUTE_VIOLATIONS_LEFT)
}
if {$violations > $allowed} {
  write_db $::env(RESULTS_DIR)/6_eco_failed.odb
  # The nets of the violations left, and every net of the standard cells
  # on them, lose their wires in the next attempt, as for a pin without an
  # access point: top-25's ECO ended with two spacing violations between
  # a scan net and bank 1's edge, and the router had stood at two for its
  # last rounds.
  set channel [open $drc_report]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {[$block findNet $name] ne "NULL" && $name ni $nets} {
      lappend nets $name
    }
  }
  close $channel
  set cells {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lappend cells [$inst getName]
    }
  }
  if {[llength $nets] > 0} {
    set channel [open $access_file a]
    puts $channel [join $nets \n]
    close $channel
    set channel [open $access_cells_file a]
    puts $channel [join [lsort -unique $cells] \n]
    close $channel
    close [open $::env(OBJECTS_DIR)/eco_retry w]
    utl::warn FLW 1067 "Nets $nets keep routing violations: they and the nets around their cells lose their wires in the next attempt."
  }
  utl::error FLW 983 "$violations routing violations left after the ECO ($drc_report)."
}
if {$violations > 0} {
  utl::warn FLW 1032 "$violations routing violations left after the ECO ($drc_report), within the $allowed that ECO_ROUTE_VIOLATIONS_LEFT allows."
}
if {![design_is_routed]} {
  utl::error FLW 984 "Nets are left unrouted after the ECO."
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The extraction below rewrites every wire in order and drops the router's
# patch rectangles, so the database is written before it.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# TIMING AFTER THE ECO
# The flow's own extraction, for a first look; signoff extracts again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_slack $::env(REPORTS_DIR)/6_eco_after.rpt
