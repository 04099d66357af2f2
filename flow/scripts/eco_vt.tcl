# THRESHOLD-VOLTAGE ECO
# A pass that moves no cell and changes no wire: each cell of the level's
# list (ECO_VT_LIST: lines of "instance master", # for comments) takes
# another Vt variant of its own cell, by odb's swapMaster. The R, L and SL
# variants of an ASAP7 cell have the same size, pins and routing
# obstructions and differ only in their Vt layers, so every wire of the
# database stays valid and signoff's extraction stays true of the result.
# The list is chosen on signoff's extraction of the database that the pass
# starts from; the level's run record gives each entry's reason.
#
# The resizer's own swap (replace_cell, or repair_timing's Vt moves) takes
# the wires of the swapped cell's nets with an incremental global route
# open (walker-29: 20 nets of 6 cells), so the pass never calls it. The
# global router's callbacks follow every swapped cell, and without an
# incremental route open the first swap crashed in
# GlobalRouter::addDirtyNet; the incremental route is opened and never
# closed, since closing it routes the marked nets again and takes their
# wires.
#
# The pass stops, writing nothing, if an entry names no cell or a cell of
# another kind (FLW 1106), if any net lost its wires (FLW 1105), if
# anything changed but a cell's Vt (FLW 1092, 1093), if no clock gate or
# clock network cell would be SLVT (FLW 1099), or if hold then misses at
# any corner (FLW 1095).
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

proc eco_vt_report {file} {
  sta::redirect_file_begin $file
  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format end
  }
  report_tns
  report_check_types -max_slew -max_capacitance -violators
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

log_cmd global_route -start_incremental
set wired_before 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired_before }
}

# The clock network: from the clock ports forward through every cell that
# is not a register or a macro, as the project's layout check counts it.
set clock_cells {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $master] || [dict exists $clock_cells [$inst getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
}

# THE SWAPS
set list $::env(FLOW_DIR)/$::env(ECO_VT_LIST)
set channel [open $list]
set lines [split [read $channel] \n]
close $channel
set swapped 0
foreach line $lines {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  lassign $line name target
  set cell [get_cells -quiet $name]
  if {[llength $line] != 2 || [llength $cell] != 1} {
    utl::error FLW 1106 "Entry '$line' of $list names no single cell."
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set new [$db findMaster $target]
  if {$new eq "NULL" || [eco_vt_base $target] ne [eco_vt_base $master]} {
    utl::error FLW 1106 "Entry '$line' of $list: $target is no Vt variant of $name's $master."
  }
  if {[string match *_SL $target] && ([regexp {^ICG} $target] || [dict exists $clock_cells [$inst getName]])} {
    utl::error FLW 1099 "Entry '$line' of $list would make a clock gate or clock network cell SLVT."
  }
  if {$target eq $master} continue
  $inst swapMaster $new
  incr swapped
  utl::info FLW 1094 "$name: $master to $target."
}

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
  utl::error FLW 1092 "The pass added or removed cells ([llength [$block getInsts]] against $insts_before)."
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    utl::error FLW 1092 "The pass added cell $name."
  }
  lassign $before($name) master location orient
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
      || [eco_vt_base $master] ne [eco_vt_base $now]} {
    utl::error FLW 1093 "Cell $name changed from $master at $location to $now at [$inst getLocation], not by its Vt alone."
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

# The wires are those of the database that the pass started from, so its
# router's report of violations stands for this pass too; the next pass
# routes its nets again.
file copy -force $::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/6_eco_drc.rpt
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_vt_report $::env(REPORTS_DIR)/6_eco_after.rpt
