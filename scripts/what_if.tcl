# WHAT-IF TIMING OF A LEVEL
# Loads a level as signoff's timing step does, for one mode and corner
# (signoff's own Liberty list of that run, its database and extraction,
# the level's SDC read after the extraction), makes the Vt swaps and pin
# moves of two list files in the session only, and writes the figures that
# the walker's fourth and fifth ECO passes were chosen on
# (runs/walker-30.rst): the mean clock arrival, the port registers over the
# port skew limit from it, the worst setup and hold endpoints, the pins over
# their slew limit and, at TT, the clock pins over 58 ps. Run it through
# scripts/what_if.sh. The new wire of a moved pin has no extraction here.
set out_dir $::env(WHAT_IF_SIGNOFF)
set corner $::env(WHAT_IF_CORNER)
set mode $::env(WHAT_IF_MODE)
# The corner's Liberty list is the same in every mode: a run of the
# parasitics group alone times one mode.
set session [lindex [lsort [glob -nocomplain $out_dir/timing/*/$corner/sta.tcl]] 0]
if {$session eq ""} {
  puts "FAIL what-if: no timing session of $corner in $out_dir"
  exit 1
}
set channel [open $session]
set text [read $channel]
close $channel
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs]
    || ![regexp {"SIGNOFF_ROLE" "([a-z]+)"} $text -> role]} {
  puts "FAIL what-if: no Liberty list or role in $session"
  exit 1
}
suppress_message STA 1212
foreach lib [subst $libs] { read_liberty $lib }
read_db $out_dir/layout/final.odb
set spef $out_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set block [ord::get_db_block]

# A list file's entries, comments and blank lines left out.
proc what_if_entries {file} {
  if {$file eq ""} { return {} }
  set channel [open $file]
  set entries {}
  foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} { lappend entries $line }
  }
  close $channel
  return $entries
}
proc what_if_cell {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    puts "FAIL what-if: $name names no single cell"
    exit 1
  }
  return [sta::sta_to_db_inst $cell]
}
foreach entry [what_if_entries $::env(WHAT_IF_VT)] {
  lassign $entry name target
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} {
    puts "FAIL what-if: no cell $target"
    exit 1
  }
  [what_if_cell $name] swapMaster $master
  puts "swap $name $target"
}
foreach entry [what_if_entries $::env(WHAT_IF_MOVES)] {
  if {[lindex $entry 0] ne "connect"} {
    puts "note: $entry left out (only connect moves are made here)"
    continue
  }
  lassign $entry - name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL" && [llength [get_nets -quiet $net_name]] == 1} {
    set net [sta::sta_to_db_net [get_nets $net_name]]
  }
  set iterm [[what_if_cell $name] findITerm $pin]
  if {$net eq "NULL" || $iterm eq "NULL"} {
    puts "FAIL what-if: $entry names no pin or net"
    exit 1
  }
  $iterm disconnect
  $iterm connect $net
  puts "move $name/$pin $net_name"
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(WHAT_IF_ROOT)
source $::env(WHAT_IF_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Each register's latency, midway between early and late, as the SDC's
# helper counts it for the port budgets.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] [get_name [lindex [all_clocks] 0]]]
set sum 0.0
dict for {pin corners} $latencies {
  set arrival([get_full_name $pin]) [lindex [dict values $corners] 0]
  set sum [expr {$sum + $arrival([get_full_name $pin])}]
}
set mean [expr {$sum / [dict size $latencies]}]
puts "mean clock arrival [format %.2f [expr {$mean * 1e12}]] ps over [dict size $latencies] registers"

# Port registers: those that an input (but the clock and scan_en) reaches,
# and those that reach an output.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk aclk scan_en}} { lappend inputs $port }
}
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} { lappend registers [get_full_name [get_cells -of_objects $pin]] }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} { lappend registers [get_full_name [get_cells -of_objects $pin]] }
}
set limit $::env(WHAT_IF_PORT_SKEW)
set counted 0
set over {}
foreach register [lsort -unique $registers] {
  if {![info exists arrival($register/CLK)]} continue
  incr counted
  set apart [expr {($arrival($register/CLK) - $mean) * 1e12}]
  lappend spread [list $register $apart]
  if {abs($apart) > $limit} { lappend over [list $register $apart] }
}
set spread [lsort -real -index 1 $spread]
puts "port registers $counted, [llength $over] over $limit ps from the mean; earliest [format %.1f [lindex $spread 0 1]] ps, latest [format %.1f [lindex $spread end 1]] ps"
foreach item $over { puts "  over [lindex $item 0] [format %+.1f [lindex $item 1]] ps" }

foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts "[expr {$side eq "max" ? "setup" : "hold"}] [format %+.1f [get_property $path slack]] ps [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}
report_check_types -max_slew -violators
if {$corner eq "TT"} {
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > 58} { puts "clock pin [get_full_name $pin] [format %.1f $slew] ps" }
  }
}
