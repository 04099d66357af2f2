set level $::env(CLOCK_LEVEL)
set project [file normalize [file dirname [info script]]/..]
set corners $::env(CLOCK_CORNERS)
set limits $::env(CLOCK_LIMITS)

source $project/scripts/floorplan_rules.tcl

# LIBERTY, DATABASE AND CONSTRAINTS
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(CLOCK_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(CLOCK_ODB)
read_sdc $project/flow/$level/$level.func.sdc
source $::env(CLOCK_RC)
set_propagated_clock [all_clocks]

if {$::env(CLOCK_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::find_timing_cmd 1

# CLOCK PINS
# Register clock pins, SRAM clock pins and, at the top, the partitions'
# clock pins, each judged apart. Clock gates are not registers.
proc clock_pins {patterns pin_pattern} {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -hier -filter "ref_name=~$pattern"]
    foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
      if {[regexp $pin_pattern [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set groups [dict create \
  register [clock_pins {DFF* SDF* DHL* DLL*} {^CLK$}] \
  sram [clock_pins {fakeram* fakeregfile*} {^[rw]?clk$}] \
  partition [clock_pins {cls_bank cls_walker} {^clk$}]]
check {[llength [dict get $groups register]] > 0} \
  "clock pins found ([llength [dict get $groups register]] registers, [llength [dict get $groups sram]] SRAM, [llength [dict get $groups partition]] partition)"

# ARRIVALS
# The late rising clock arrival at a pin in each corner, in ps, by clock.
proc arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index corner transition clock
      set value [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner $clock] || $value > [dict get $found $corner $clock]} {
        dict set found $corner $clock $value
      }
    }
    $paths finish
  }
  return $found
}

set figures {}
set missing {}
dict for {group pins} $groups {
  foreach pin $pins {
    set found [arrivals $pin]
    if {[dict size $found] == 0} {
      dict lappend missing $group [get_full_name $pin]
      continue
    }
    dict for {corner by_clock} $found {
      dict for {clock value} $by_clock {
        set entries [expr {[dict exists $figures $corner $clock $group] ? [dict get $figures $corner $clock $group] : {}}]
        dict set figures $corner $clock $group [lappend entries [list $value [get_full_name $pin]]]
      }
    }
  }
}
foreach group {register sram} {
  set unclocked [expr {[dict exists $missing $group] ? [dict get $missing $group] : {}}]
  check {[llength $unclocked] == 0} "every $group clock pin has a clock arrival ([llength $unclocked] without: [lrange $unclocked 0 2])"
}

proc summary {entries} {
  set values [lmap entry $entries {lindex $entry 0}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# TABLE
puts ""
puts "Clock arrivals of $level ($parasitics), late rising edge, ps"
puts [format "%-6s %-6s %-10s %7s %9s %9s %9s %9s" corner clock pins count min mean max skew]
set table {}
foreach corner $corners {
  if {![dict exists $figures $corner]} continue
  dict for {clock by_group} [dict get $figures $corner] {
    foreach group {register sram partition} {
      if {![dict exists $by_group $group]} continue
      lassign [summary [dict get $by_group $group]] count low mean high
      dict set table $corner $clock $group [list $count $low $mean $high]
      puts [format "%-6s %-6s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $corner $clock $group $count $low $mean $high [expr {$high - $low}]]
    }
  }
}
puts ""

# PARTITION FIGURES
# A partition run writes its own register and SRAM figures for the top.
if {$::env(CLOCK_WRITE) ne ""} {
  set out [open $::env(CLOCK_WRITE) w]
  puts $out "# $level $parasitics: corner clock pins count min mean max (ps)"
  dict for {corner by_clock} $table {
    dict for {clock by_group} $by_clock {
      dict for {group row} $by_group {
        puts $out [format "%s %s %s %d %.1f %.1f %.1f" $corner $clock $group {*}$row]
      }
    }
  }
  close $out
  puts "figures written to $::env(CLOCK_WRITE)"
}

# LIMITS
# skew CORNER PS holds every clock's register skew, insertion CORNER PS the
# latest register and SRAM arrival.
check {[llength $limits] > 0} "limits given ($limits)"
foreach {kind corner limit} $limits {
  if {$kind eq "hierarchy_skew"} continue
  check {[dict exists $table $corner]} "$corner is an analysed corner"
  if {![dict exists $table $corner]} continue
  dict for {clock by_group} [dict get $table $corner] {
    if {$kind eq "skew" && [dict exists $by_group register]} {
      lassign [dict get $by_group register] count low mean high
      check {$high - $low <= $limit} [format "%s %s register skew %.1f ps, at most %s ps" $corner $clock [expr {$high - $low}] $limit]
    }
    if {$kind eq "insertion"} {
      foreach group {register sram} {
        if {![dict exists $by_group $group]} continue
        lassign [dict get $by_group $group] count low mean high
        check {$high <= $limit} [format "%s %s %s insertion %.1f ps, at most %s ps" $corner $clock $group $high $limit]
      }
    }
  }
}

# HIERARCHY
# Insertion at a partition register is the top's arrival at the partition's
# clock pin plus the partition's own insertion, from the partition's file.
if {$::env(CLOCK_PARTITIONS) ne ""} {
  set own {}
  foreach {name file} $::env(CLOCK_PARTITIONS) {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[string match #* $line] || [string trim $line] eq ""} continue
      if {[llength $line] != 7 || ![string is double [lindex $line 6]]} {
        check 0 "line of $file read ($line)"
        continue
      }
      lassign $line corner clock group count low mean high
      dict set own $name $corner $clock $group [list $low $mean $high]
    }
    close $handle
  }

  puts ""
  puts "Insertion across the hierarchy, late rising edge, ps"
  puts [format "%-6s %-10s %9s %9s %9s %9s" corner partition "top pin" min mean max]
  set spread {}
  foreach corner $corners {
    if {![dict exists $figures $corner clk partition]} continue
    foreach entry [dict get $figures $corner clk partition] {
      lassign $entry arrival pin
      set instance [lindex [split $pin /] 0]
      set master [get_property [get_cells $instance] ref_name]
      if {![dict exists $own $master $corner clk register]} {
        check 0 "$master figures for $corner given"
        continue
      }
      lassign [dict get $own $master $corner clk register] low mean high
      set total [list [expr {$arrival + $low}] [expr {$arrival + $mean}] [expr {$arrival + $high}]]
      puts [format "%-6s %-10s %9.1f %9.1f %9.1f %9.1f" $corner $instance $arrival {*}$total]
      dict lappend spread $corner [lindex $total 0] [lindex $total 2]
    }
  }
  foreach corner [dict keys $spread] {
    set values [dict get $spread $corner]
    set across [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set with_top $values
    if {[dict exists $table $corner clk register]} {
      lassign [dict get $table $corner clk register] count low mean high
      lappend with_top $low $high
    }
    set overall [expr {[tcl::mathfunc::max {*}$with_top] - [tcl::mathfunc::min {*}$with_top]}]
    puts [format "%-6s skew across the partitions %.1f ps, with the top's own registers %.1f ps" $corner $across $overall]
    dict set hierarchy $corner [list $across $overall]
  }
  puts ""
  foreach {kind corner limit} $limits {
    if {$kind ne "hierarchy_skew"} continue
    check {[info exists hierarchy] && [dict exists $hierarchy $corner]} "$corner hierarchy figures found"
    if {![info exists hierarchy] || ![dict exists $hierarchy $corner]} continue
    lassign [dict get $hierarchy $corner] across overall
    check {$overall <= $limit} [format "%s clk skew across the hierarchy %.1f ps, at most %s ps" $corner $overall $limit]
  }
}

puts "clock_report $level: $passes passed, $failures failed"
exit [expr {$failures > 0}]
