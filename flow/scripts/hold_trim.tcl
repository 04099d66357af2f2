# HOLD CELLS ON SETUP PATHS
# A level that sets ECO_HOLD_TRIM = 1 gives each delay cell on a path that
# misses setup at the slow corner the smallest delay cell of its flavour
# that keeps every path through it at least ECO_HOLD_MARGIN ps of hold
# slack at every corner. The delay cells were sized for hold on the
# estimates before the route and the tree's last alignment: in top-24
# key_data[1] reached the key slice through two HB4xp67 (273 ps at SS) and
# missed setup by 40.3 ps, while its hold slack at FF was 49.9 ps; with one
# of them an HB2xp67, signoff's SS netlist read +14.2 ps. Sourced from
# eco_timing.tcl, after the setup repair and before the hold repair.
set hold_margin $::env(ECO_HOLD_MARGIN)
set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set trimmed 0
set tried {}
foreach end [failing_ends $slow max 0] {
  set path [lindex [find_timing_paths -to [get_pins $end] -path_delay max] 0]
  if {$path eq ""} continue
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $tried $name]} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(HB[1-4]xp67)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} continue
    dict set tried $name 1
    set output [get_pins $name/Y]
    set kept $master
    # Smaller cells one step at a time, while hold holds and setup gains.
    for {set index [expr {[lsearch $sizes $size] - 1}]} {$index >= 0} {incr index -1} {
      set before_setup [get_property $output slack_max]
      set candidate [lindex $sizes $index]$flavour
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      if {[get_property $output slack_min] < $hold_margin || [get_property $output slack_max] <= $before_setup} {
        replace_cell $cell [lindex [get_lib_cells */$kept] 0]
        break
      }
      set kept $candidate
    }
    if {$kept ne $master} {
      incr trimmed
      utl::info FLW 1065 [format "%s: %s to %s, setup %.1f ps, hold %.1f ps." $name $master $kept \
        [get_property $output slack_max] [get_property $output slack_min]]
    }
  }
}
utl::info FLW 1066 "$trimmed delay cells on setup misses made smaller, of [dict size $tried] on those paths."
