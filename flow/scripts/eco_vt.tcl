# THRESHOLD-VOLTAGE ECO
# A pass that moves no cell and changes no wire: setup is repaired by
# threshold-voltage swaps alone, on signoff's extraction of the level's
# database. The R, L and SL variants of an ASAP7 cell have the same size,
# pins and routing obstructions, and differ only in their Vt layers, so
# every wire of the database stays valid and signoff's extraction stays
# true of the result; each routed ECO pass of the walker, by contrast,
# routes every net again and its timing moves with that route (walker-28's
# second pass: -30.8 ps in its session, -44.3 ps routed).
#
# Not yet usable: a swap made through the resizer (repair_timing or
# replace_cell) with the incremental global route open still takes the
# wires of the swapped cell's nets (walker-29: 20 nets of 6 swapped
# cells), and the pass stops on it (FLW 1105). A plain odb swapMaster
# kept them in a probe until the incremental route was closed.
#
# The pass stops, writing nothing, if the repair changed anything but a
# cell's Vt (FLW 1092, 1093), or if hold then misses at any corner
# (FLW 1095): a hold repair would add cells and wires. Swaps on a path
# that misses hold are taken back first (FLW 1097).
source $::env(SCRIPTS_DIR)/load.tcl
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

proc eco_vt_report {file} {
  sta::redirect_file_begin $file
  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format end
  }
  report_tns
  sta::redirect_file_end
}
eco_vt_report $::env(REPORTS_DIR)/6_eco_before.rpt

# A cell's name without its Vt suffix.
proc eco_vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set insts_before [llength [$block getInsts]]

# The global router's callbacks follow every swapped cell: without an
# incremental global route open, the first swap crashed in
# GlobalRouter::addDirtyNet. The incremental route is opened and never
# closed, since closing it routes the marked nets again and takes their
# wires: walker-29's first fourth pass closed it, and signoff then found
# the 20 nets of its 6 swapped cells open.
log_cmd global_route -start_incremental
set wired_before 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired_before }
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# The worst hold path over the corners, if it misses: {corner path}.
proc eco_vt_hold_miss {} {
  set worst {}
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$slack < 0 && ($worst eq "" || $slack < [get_property [lindex $worst 1] slack])} {
      set worst [list $corner $path]
    }
  }
  return $worst
}

# A swap can speed a short path as well as the long one it was made for:
# on walker-28's database the swaps left -3.5 ps of hold at FF into a slot
# register. Each cell swapped on the worst missing hold path goes back to
# its old Vt and is kept there, and setup is repaired again without it,
# for up to four rounds.
# A swap of one instance to another Vt of the same cell, if that variant
# exists and, unless free is 1, the don't-use list leaves it: returns 1 if
# made.
proc eco_vt_swap {cell vt {free 0}} {
  set master [get_property $cell ref_name]
  set target "[eco_vt_base $master]_ASAP7_75t_$vt"
  if {$target eq $master} { return 0 }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {!$free && [string match $pattern $target]} { return 0 }
  }
  set lib_cell [lindex [get_lib_cells */$target] 0]
  if {$lib_cell eq ""} { return 0 }
  log_cmd replace_cell $cell $lib_cell
  return 1
}

# CLOCK GATES
# A level that sets ECO_VT_GATES swaps each clock gate whose enable has
# less setup slack than ECO_SETUP_MARGIN to that Vt (L), which no repair
# does, since the gate is the path's endpoint and every ICG is on the
# don't-use list. The gate cells are never made SLVT (the project's layout
# check). On walker-29's extraction the four worst endpoints were receipt
# gate enables from rsp_data, every cell on their paths already SLVT; an
# ICGx4's setup time at ENA reads about 60 ps in RVT at SS and 44 ps in
# LVT.
set gates_swapped 0
if {[info exists ::env(ECO_VT_GATES)] && $::env(ECO_VT_GATES) ne ""} {
  if {$::env(ECO_VT_GATES) eq "SL"} {
    utl::error FLW 1099 "ECO_VT_GATES may not be SL: no clock gate is SLVT."
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -slack_max $::env(ECO_SETUP_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} continue
    if {[eco_vt_swap $cell $::env(ECO_VT_GATES) 1]} {
      incr gates_swapped
      utl::info FLW 1100 "Clock gate [get_full_name $cell] to [get_property $cell ref_name] ([format %.1f [get_property $path slack]] ps at its enable)."
    }
  }
}
utl::info FLW 1101 "$gates_swapped clock gates swapped to another Vt."

# SLEW
# A level that sets ECO_VT_SLEW = 1 swaps the driver of each pin over its
# slew limit to SLVT, unless the driver is a register, a clock gate or on
# a clock net: walker-29's scan_out[16] read 383.6 ps against 320 behind a
# BUFx2 that stands 95 um from its pin, and no repair that keeps every
# wire can do more.
set slew_swapped 0
if {[env_var_equals ECO_VT_SLEW 1]} {
  set file $::env(OBJECTS_DIR)/eco_vt_slew.rpt
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -violators > $file
  set_case_analysis 0 [get_ports scan_en]
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      utl::error FLW 1102 "Slew violator $name of $file is not a pin or port of the design."
    }
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
        || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    if {[eco_vt_swap $cell SL]} {
      incr slew_swapped
      utl::info FLW 1103 "[get_full_name $cell] ($master) to SLVT for the slew at $name."
    }
  }
}
utl::info FLW 1104 "$slew_swapped drivers swapped to SLVT for slew."

# ECO_VT_SEQUENCE replaces the repair's moves only to see the checks
# below stop the pass (sizeup: FLW 1093).
set vt_sequence vt_swap
if {[info exists ::env(ECO_VT_SEQUENCE)] && $::env(ECO_VT_SEQUENCE) ne ""} {
  set vt_sequence $::env(ECO_VT_SEQUENCE)
}
set kept_back 0
for {set round 0} {$round < 4} {incr round} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $vt_sequence \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
    -skip_last_gasp -verbose
  set reverted_this_round 0
  for {set miss [eco_vt_hold_miss]} {$miss ne ""} {set miss [eco_vt_hold_miss]} {
    lassign $miss corner path
    set reverted 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      # The database's names escape the brackets that STA's do not.
      set name [[sta::sta_to_db_inst $cell] getName]
      if {![info exists before($name)]} continue
      set old [lindex $before($name) 0]
      if {[get_property $cell ref_name] eq $old} continue
      log_cmd replace_cell $cell [lindex [get_lib_cells */$old] 0]
      set_dont_touch $cell
      incr reverted
    }
    if {$reverted == 0} {
      utl::error FLW 1095 "Hold misses at $corner ([format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]) on a path with no swapped cell; the pass writes nothing."
    }
    utl::info FLW 1097 "$reverted swapped cells back to their old Vt on the hold path at $corner into [get_full_name [get_property $path endpoint]]."
    incr reverted_this_round $reverted
    incr kept_back $reverted
  }
  if {$reverted_this_round == 0} break
}
utl::info FLW 1098 "$kept_back cells kept at their old Vt for hold."

# Every net that had wires keeps them.
set wired_after 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired_after }
}
if {$wired_after != $wired_before} {
  utl::error FLW 1105 "[expr {$wired_before - $wired_after}] nets lost their wires in the pass; it writes nothing."
}

# Nothing but Vt may have changed.
if {[llength [$block getInsts]] != $insts_before} {
  utl::error FLW 1092 "The repair added or removed cells ([llength [$block getInsts]] against $insts_before)."
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    utl::error FLW 1092 "The repair added cell $name."
  }
  lassign $before($name) master location orient
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
      || [eco_vt_base $master] ne [eco_vt_base $now]} {
    utl::error FLW 1093 "Cell $name changed from $master at $location to $now at [$inst getLocation], not by its Vt alone."
  }
  if {$master ne $now} {
    incr swapped
    utl::info FLW 1094 "$name: $master to $now."
  }
}

# Hold at every corner, on the same wires.
foreach corner $::env(CORNERS) {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] 0]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  if {$slack < 0} {
    utl::error FLW 1095 "Hold misses at $corner after the Vt swaps ([format %.1f $slack] ps at [get_full_name [get_property $path endpoint]]); the pass writes nothing."
  }
}
utl::info FLW 1096 "$swapped cells swapped to another Vt; no cell moved and no wire changed."

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_vt_report $::env(REPORTS_DIR)/6_eco_after.rpt
