# ABSTRACT OF A PARTITION
# One view a session. With several corners loaded, write_timing_model gives
# the fast view the slow corner's clock-to-output, which hides hold misses
# at the top, so each Liberty corner runs alone. A routed partition comes
# with its extracted parasitics; a placed one gets a tree in the session.
# A synthesized one (ABSTRACT_NETLIST) keeps ideal clocks, and its LEF has
# the outline of its floorplan with pins where the pin placer puts them, so
# the top can be synthesized before any partition is placed.

set view $::env(ABSTRACT_VIEW)
set output $::env(ABSTRACT_OUTPUT)

# A written view is edited as a list of its lines.
proc view_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}
proc write_view_lines {path lines} {
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

proc read_partition {} {
  if {![info exists ::env(ABSTRACT_NETLIST)]} {
    read_db $::env(ABSTRACT_ODB)
    return
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(ABSTRACT_NETLIST)
  link_design $::env(DESIGN_NAME)
}

if {$view eq "lef"} {
  read_partition
  if {[info exists ::env(ABSTRACT_NETLIST)]} {
    initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) \
      -site $::env(PLACE_SITE)
    source $::env(MAKE_TRACKS)
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
  }
  write_abstract_lef -bloat_occupied_layers $output
  # Each obstruction covers the whole outline of its layer. The writer takes
  # the extent of the shapes there, which moves with each route: the base
  # bank's obstructions began 1.08 um inside its west edge, where its pins
  # stand, and the walker's top edge lay at 174.353 um in walker-20 and at
  # 174.317 um in walker-22, inside an outline 174.69 um high, so a top laid
  # out on one route's LEF no longer matched the next route's.
  set lines [view_lines $output]
  set size {}
  set edited {}
  set in_obs 0
  set covered 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "SIZE"} {
      if {![regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
        utl::error FLW 1070 "Unparsed SIZE line in $output: $line"
      }
      set size [list $width $height]
    } elseif {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
    } elseif {$in_obs && $word eq "RECT"} {
      if {$size eq "" || ![regexp {^(\s*)RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;\s*$} $line -> indent]} {
        utl::error FLW 1071 "Unparsed obstruction in $output: $line"
      }
      set line "${indent}RECT  0 0 [lindex $size 0] [lindex $size 1] ;"
      incr covered
    } elseif {$in_obs && $word ne "LAYER"} {
      utl::error FLW 1072 "Unexpected line in the obstructions of $output: $line"
    }
    lappend edited $line
  }
  if {$covered == 0} {
    utl::error FLW 1073 "No obstruction found in $output."
  }
  write_view_lines $output $edited
  utl::info FLW 1074 "$covered obstructions of $output cover the outline [lindex $size 0] by [lindex $size 1] um."
  exit
}

# LIBRARIES OF ONE CORNER
# The SRAMs have a typical view only, which stands in at every corner.
set corner $view
define_corners $corner
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $lib
}
read_partition

# CONSTRAINTS
# The views are written from the partition SDC without its driving cell,
# which write_timing_model would count into every arc from the clock port.
# Scan enable is freed so that one view serves both top modes.
set sdc [open $::env(SDC_FILE)]
set text [read $sdc]
close $sdc
set view_sdc $output.sdc
set copy [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
read_sdc $view_sdc
file delete $view_sdc
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} elseif {$::env(ABSTRACT_TREE) eq "built"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {$::env(ABSTRACT_TREE) eq "session"} {
  # CLOCK TREE OF THE SESSION
  # The placed partition has no clock tree, and its unbuffered gated clock
  # nets would put over a nanosecond into every arc. A tree is built in this
  # session alone, never saved, so that the arcs and the insertion delay are
  # those of a partition with a tree.
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(ABSTRACT_NAME) $output

# INPUT SLEW
# write_timing_model gives each input's setup and hold as one number, taken
# at the ideal transition of the view's SDC, while the first cell inside may
# be a hold buffer whose delay follows its input's slew: top-22 drove bank
# 1's cfg_data[6] with 294 ps of slew at SS, the bank's HB4xp67 there took
# 279 ps against 86 ps in the bank's own run, and flat timing read -100.5 ps
# where the top's signoff through the view read +13.8 ps. Each data input
# of the view therefore carries a max_transition of 80 ps (HB4xp67 is then
# within about 25 ps of its delay at 20 ps), which the top's repair and
# signoff's electrical checks hold the top to.
set input_slew 80
set lines [view_lines $output]
set limited 0
set edited {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  lappend edited $line
  if {[string trim $line] ne "direction : input;"} continue
  if {[string trim [lindex $lines [expr {$index + 1}]]] eq "clock : true;"} continue
  regexp {^(\s*)} $line -> indent
  lappend edited "${indent}max_transition : $input_slew;"
  incr limited
}
if {$limited == 0} {
  utl::error FLW 1045 "No data input found in $output for its max_transition."
}
write_view_lines $output $edited
utl::info FLW 1046 "$limited data inputs of $output limited to $input_slew ps of transition."
