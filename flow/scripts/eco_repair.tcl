# ECO ON THE ROUTED DATABASE
# The last hold and slew misses are repaired on the routed design with
# extracted parasitics, then only the touched nets are routed again. The
# routed database before the ECO is kept as 5_2_route_pre_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc

# TIMING ON EXTRACTED PARASITICS
# The SDC is read again so that the port budgets follow the routed tree.
set ::clock_tree_built 1
read_sdc $::env(CLS_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

sta::redirect_file_begin $::env(REPORTS_DIR)/5_eco_before.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set place([$inst getName]) [$inst getLocation]
}

# Cells that were placed stay where they are; only the new buffers are
# legalized, so that few nets lose their routing.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -hold -hold_margin 8 -max_buffer_percent 10 -verbose
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# A net whose pins changed or whose cells moved loses its wires, so that the
# router takes it afresh; every other net keeps its routing.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists before($name)] || $before($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists place([$inst getName])] || $place([$inst getName]) ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched $changed
}
utl::info FLW 971 "$touched nets to route again after the ECO."
global_route -end_incremental

# ROUTE THE TOUCHED NETS
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
sta::redirect_file_begin $::env(REPORTS_DIR)/5_eco_after.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# The flow's run target does not pass on the tool's exit status, so the
# stage tests for this file.
close [open $::env(RESULTS_DIR)/5_2_eco.done w]
