# FLAT TIMING ACROSS THE HIERARCHY
# Reads the final netlist and extracted parasitics of every level, links the
# top with the walker and the four banks as their own netlists, and times the
# whole block at one corner in one mode. Run by scripts/flat_timing.sh.
#   FLAT_CORNER (SS or FF), FLAT_MODE (func or shift), FLAT_BUILD, FLAT_REPORT

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set build $::env(FLAT_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES OF THE CORNER
set pattern [dict get {SS {*_SS_*} FF {*_FF_*}} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*]] {
  if {[string match $pattern [file tail $lib]] && [regexp {_(L|R|SL)VT_} $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# SRAM DERATES OF THE PARTITIONS
# The top's derates are 5% on every cell, since on the partitions' abstracts
# no instance of the top has a typical view only. Here the SRAMs inside the
# walker and the banks are instances again, and they take the 10% derates
# of their partition's SDC of the mode, read from those lines themselves
# and applied after the top's SDC.
set sram_derate_lines {}
set sram_cells {}
foreach level {cls_bank cls_walker} {
  set sdc [open flow/$level/$level.$mode.sdc]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s+\{([^\}]*)\}\]\s*$} $line -> cells]} {
      lappend sram_derate_lines $line
      foreach cell $cells { lappend sram_cells [file tail $cell] }
    }
  }
  close $sdc
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  if {[lsearch -exact $sram_cells $macro] < 0} {
    puts "FAIL flat timing: no SRAM derate for $macro in the partitions' $mode SDC"
    exit 1
  }
}
if {[llength $sram_derate_lines] != 4} {
  puts "FAIL flat timing: [llength $sram_derate_lines] SRAM derate lines in the partitions' $mode SDC, not 4 (early and late of each)"
  exit 1
}

# NETLISTS
# A level's final views are those of the database that final.odb links to,
# its ECO's where it has one.
proc final {level suffix} {
  global build
  set link $build/$level/final.odb
  if {[catch {file readlink $link} target]} {
    puts "FAIL flat timing: $link is not a link to a final database"
    exit 1
  }
  return [file rootname [file join [file dirname $link] $target]].$suffix
}
foreach level {cls_bank cls_walker cls_top} {
  if {![file exists [final $level v]] || ![file exists [final $level spef]]} {
    puts "FAIL flat timing: no final netlist or parasitics of $level"
    exit 1
  }
  read_verilog [final $level v]
}
link_design cls_top

# PARASITICS
read_spef [final cls_top spef]
read_spef -path u_walker [final cls_walker spef]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank [final cls_bank spef]
}

# CONSTRAINTS
# The top's SDC names only top ports and leaf pins, so it serves the flat
# netlist as written; its port budgets then count from the mean arrival at
# every register of the block.
set ::clock_tree_built 1
read_sdc flow/cls_top/cls_top.$mode.sdc
set_propagated_clock [all_clocks]
foreach line $sram_derate_lines { eval $line }
# In shift the SDC holds scan_en at 1, and OpenSTA passes no rising edge
# through a clock gate whose SE is held at 1, so the registers behind the
# gates had no clock arrival (34,200 in top-28's flat netlist) and no check.
# Here scan_en is left free in shift: every register is clocked, and both
# the scan and the functional input of each scan flop are timed, which
# holds the shift paths and more. scan_en itself stays at 1 for the whole
# of shift, the premise of the SDC's case analysis, so no path starts at
# it: its own paths, into SE and clock gate pins, are taken out.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
# The func SDC takes the setup check away from the scan_in ports to the
# partitions' scan inputs. Here those are hierarchical pins, which end no
# path, so the exception did not hold (top-23: scan_in into a bank's queue
# SI pins at -105.4 ps), and it is set again through them.
if {$mode eq "func"} {
  set partition_scan_inputs [get_pins -quiet {u_bank*/scan_in* u_walker/scan_in*}]
  if {[llength $partition_scan_inputs] == 0} {
    puts "FAIL flat timing: no partition scan input found for the func exception"
    exit 1
  }
  set_false_path -setup -from [get_ports scan_in*] -through $partition_scan_inputs
}

set report [open $::env(FLAT_REPORT) w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $report [format "flat %s %s setup_slack_ps %.1f hold_slack_ps %.1f" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# CLOCK ARRIVALS ACROSS THE HIERARCHY
# Register clock pins are grouped by the level that holds them and by their
# clock: the top's AXI registers on aclk stand behind the aclk alignment
# chain, and counted with the clk registers they raised top-22's top mean
# from about 813 to 859 ps.
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_walker|u_bank[0-3])/} $name -> level
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    puts $report "clock $name has no clock"
    continue
  }
  set level "$level [join $clocks ,]"
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
    puts $report "clock $name has no arrival"
    continue
  }
  lappend arrivals($level) $arrival
}
foreach level [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($level)]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts $report [format "clock %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $level [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}
close $report
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# SRAM DERATES SHOWN
# One read path from an SRAM of each type, with the partitions' derate and
# then with the SRAM's late derate at 1.0 for reference: the SRAM's own arc
# differs by the factor. Nothing is timed after this section.
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $macro" *]
  if {[llength $instances] == 0} {
    puts "FAIL flat timing: no instance of $macro in the flat netlist"
    exit 1
  }
  set instance [get_cells [lindex [lsort [lmap cell $instances {get_full_name $cell}]] 0]]
  puts "SRAM read path of $macro ([get_full_name $instance]), with the partitions' derates"
  report_checks -path_delay max -from $instance -format full -digits 1
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$macro]
  puts "SRAM read path of $macro ([get_full_name $instance]), SRAM late derate 1.0 (reference only)"
  report_checks -path_delay max -from $instance -format full -digits 1
}
