# CLOCK-PIN SLEW
# The tree builder can leave a leaf net whose sinks lie far apart: bank-18's
# leaf net of the stage-5 probe gate drove 16 registers over 41 x 34 um from
# one BUFx8, and signoff read 83.4 ps of clock-pin slew at TT against 60.
# Each clock net with a clock pin over ECO_CLOCK_SLEW_LIMIT (ps at the slow
# corner, on the extracted parasitics) is split in two: its sinks fall into
# two groups by location, and the far group gets a copy of the net's driver,
# with the same inputs and placed at the group's centre. Both groups then
# have the same number of stages from the root as before, so the branch's
# arrival changes only by the shorter wires.
#
# The limit is set at the slow corner, where the flow times; signoff judges
# clock-pin slew at TT. On bank-18's extracted layout the worst pins read
# 90.4 ps at SS against 83.4 at TT, and 59.8 against 50.6 on the next net,
# so SS reads 8 to 18% above TT, and 62 ps at SS keeps TT under about 57.
# Pin slews come in the libraries' time unit.
set clock_slew_limit [sta::time_sta_ui [expr {$::env(ECO_CLOCK_SLEW_LIMIT) * 1e-12}]]
set block [ord::get_db_block]
set clock_slew_dbu [$block getDbUnitsPerMicron]

proc clock_slew_nets {limit} {
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return $nets
}

proc clock_slew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set offending [clock_slew_nets $clock_slew_limit]
utl::info FLW 1033 "[dict size $offending] clock nets with clock pins over $::env(ECO_CLOCK_SLEW_LIMIT) ps at the slow corner."
set split 0
set serial 0
dict for {name slew} $offending {
  set net [$block findNet $name]
  set driver [clock_slew_driver $net]
  if {$driver eq "NULL"} {
    utl::warn FLW 1034 "Clock net $name ([format %.1f [expr {[sta::time_ui_sta $slew] * 1e12}]] ps) has no cell driver; it is left as it is."
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    utl::warn FLW 1035 "Clock net $name ([format %.1f [expr {[sta::time_ui_sta $slew] * 1e12}]] ps) has one sink; it is left as it is."
    continue
  }
  # Two groups by location: seeded at the two ends of the sinks' spread
  # (the sink farthest from the driver, and the sink farthest from that
  # one), then five rounds of nearest-centre assignment.
  set source [$driver getInst]
  lassign [$source getLocation] dx dy
  set ends {}
  set from [list $dx $dy]
  foreach end {0 1} {
    set far_sink {}
    set far_distance -1
    lassign $from fx fy
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far_sink $iterm
      }
    }
    set from [[$far_sink getInst] getLocation]
    lappend ends $from
  }
  set centres $ends
  for {set round 0} {$round < 5} {incr round} {
    set groups {{} {}}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set best 0
      set best_distance {}
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $iterm]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  # The group nearer the driver keeps it.
  lassign [lindex $centres 0] ax ay
  lassign [lindex $centres 1] bx by
  set far_group 1
  if {abs($ax - $dx) + abs($ay - $dy) > abs($bx - $dx) + abs($by - $dy)} {
    set far_group 0
  }
  set group [lindex $groups $far_group]
  if {[llength $group] == 0 || [llength $group] == [llength $sinks]} {
    utl::warn FLW 1036 "Clock net $name ([format %.1f [expr {[sta::time_ui_sta $slew] * 1e12}]] ps): its sinks form one group; it is left as it is."
    continue
  }
  while {[$block findInst "clock_slew_$serial"] ne "NULL" || [$block findNet "clock_slew_net_$serial"] ne "NULL"} {
    incr serial
  }
  set copy [odb::dbInst_create $block [$source getMaster] "clock_slew_$serial"]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    [$copy findITerm [$mterm getName]] connect [$iterm getNet]
  }
  set output [odb::dbNet_create $block "clock_slew_net_$serial"]
  $output setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $output
  foreach iterm $group {
    $iterm connect $output
  }
  lassign [lindex $centres $far_group] cx cy
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  utl::info FLW 1037 "Clock net $name ([format %.1f [expr {[sta::time_ui_sta $slew] * 1e12}]] ps, [llength $sinks] sinks): [llength $group] sinks move to a copy of [$source getName] ([[$source getMaster] getName]) at ([format %.2f [expr {double($cx) / $clock_slew_dbu}]], [format %.2f [expr {double($cy) / $clock_slew_dbu}]]) um."
  incr split
}
utl::info FLW 1038 "$split clock nets split for clock-pin slew."
if {$split > 0} {
  detailed_placement
  # The extraction is read again; the new nets have no parasitics until the
  # ECO routes them (an estimate here mixes the two sources, EST-0104).
  foreach {spef_corner spef} $::env(ECO_SPEF) {
    read_spef -corner $spef_corner $spef
  }
}
