# NETS THAT SPAN BOTH SIDE CHANNELS
# A net with pins in the west and the east channel above the walker's
# bottom edge (the configuration bus to all four banks, or a repeater that
# repair placed on either side) gets a Steiner tree straight across the
# walker, where the top has no horizontal layer, and the global router
# cannot detour that far. Each side's part of the net is therefore put
# behind a buffer at the foot of that side's channel, under the walker, so
# that the net crosses in the region under it.

# Repair buffers can still stand over the walker until they are legalized,
# and only then is their side known.
detailed_placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set walker [[$block findInst u_walker] getBBox]
set margin [expr {round(3.0 * $dbu)}]
set west_edge [$walker xMin]
set east_edge [$walker xMax]
set foot [expr {[$walker yMin] - $margin}]

proc side_pins {net west_edge east_edge bottom} {
  set pins {west {} east {} driver ""}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y <= $bottom} {
      continue
    }
    set side [expr {$x <= $west_edge ? "west" : ($x >= $east_edge ? "east" : "")}]
    if {$side eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      dict set pins driver $side
    } else {
      dict lappend pins $side $iterm
    }
  }
  return $pins
}

# insert_buffer numbers the name it is given, so the buffer is found as the
# new driver of its loads.
proc foot_buffer {net iterms location name} {
  set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $pins \
    -location $location -buffer_name $name -net_name $name
  foreach driver [[[lindex $iterms 0] getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  return [$buffer findITerm A]
}

set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pins [side_pins $net $west_edge $east_edge [expr {[$walker yMin] + $margin}]]
  set west [expr {[llength [dict get $pins west]] || [dict get $pins driver] eq "west"}]
  set east [expr {[llength [dict get $pins east]] || [dict get $pins driver] eq "east"}]
  if {$west && $east} {
    lappend crossings [list [$net getName] $pins]
  }
}

# Loads of a side go behind a buffer at its foot. A driver above the foot of
# one side reaches the other side's buffer through a buffer at its own foot.
set location(west) [list [expr {($west_edge - $margin) / $dbu}] [expr {$foot / $dbu}]]
set location(east) [list [expr {($east_edge + $margin) / $dbu}] [expr {$foot / $dbu}]]
set index 0
foreach crossing $crossings {
  lassign $crossing name pins
  set feet {}
  foreach side {west east} {
    if {[llength [dict get $pins $side]]} {
      dict set feet $side [foot_buffer $name [dict get $pins $side] $location($side) \
        channel_foot_${index}_$side]
    }
  }
  set driver [dict get $pins driver]
  if {$driver ne "" && ![dict exists $feet $driver]} {
    dict set feet $driver [foot_buffer [[[lindex [dict values $feet] 0] getNet] getName] \
      [dict values $feet] $location($driver) channel_foot_${index}_$driver]
  }
  # Timing repair would take the buffers out again as detours, so they are
  # kept from it. They join the supply nets here, since in top-11 the
  # eight of them ended on no supply net.
  global_connect
  dict for {side input} $feet {
    [$input getInst] setDoNotTouch 1
  }
  incr index
}
utl::info FLW 961 "Split [llength $crossings] nets that spanned both side channels."
