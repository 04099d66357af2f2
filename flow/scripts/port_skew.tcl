# PORT REGISTER ARRIVALS
# The port budgets count from each clock's mean register arrival, so a port
# register that the tree clocks early loses that time on its port path and
# fails the port skew limit. Each such register gets a chain of buffers on
# its clock pin, shared with up to five other early port registers of its
# leaf net, one stage a round until it lies within the target of the mean. Registers that
# are late are only reported, since a clock pin cannot be made earlier
# without moving it up the tree.
set port_skew_target [expr {$::env(PORT_SKEW_TARGET) * 1e-12}]
# A BUFx2 driving ten registers read up to 86 ps of clock-pin slew at TT
# (walker-18), so each buffer takes at most six registers and is a BUFx4.
set port_skew_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_skew_group 6
set port_skew_corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

proc port_register_clock_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set register_clock {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set register_clock [get_full_name [$pin instance]] [get_full_name $pin]
  }
  # Scan ports count: the last register of each chain drives its scan_out
  # port under an output budget in func mode too (bank-17: 24 such
  # registers up to 63.5 ps early). scan_en is held by case analysis, so no
  # path starts from it.
  set data_inputs [lmap port [all_inputs] {get_full_name $port}]
  set data_inputs [lmap name $data_inputs {expr {$name in $clock_ports ? [continue] : $name}}]
  set data_outputs [lmap port [all_outputs] {get_full_name $port}]
  set pins {}
  foreach path_end [find_timing_paths -from [get_ports $data_inputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [get_full_name [[$path_end pin] instance]]
    if {[dict exists $register_clock $inst]} {
      dict set pins [dict get $register_clock $inst] 1
    }
  }
  foreach path_end [find_timing_paths -to [get_ports $data_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [get_full_name [[[[$path_end path] start_path] pin] instance]]
    if {[dict exists $register_clock $inst]} {
      dict set pins [dict get $register_clock $inst] 1
    }
  }
  return [dict keys $pins]
}

set port_pins [port_register_clock_pins]
utl::info FLW 990 "[llength $port_pins] port register clock pins."

set inserted 0
set serial 0
for {set round 0} {$round < 8} {incr round} {
  set early {}
  set late 0
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_property $clock name]] name pins means
    if {![dict exists $means $port_skew_corner]} continue
    set mean [dict get $means $port_skew_corner]
    dict for {pin corners} $pins {
      set pin_name [get_full_name $pin]
      if {$pin_name ni $port_pins || ![dict exists $corners $port_skew_corner]} continue
      set offset [expr {[dict get $corners $port_skew_corner] - $mean}]
      if {$offset < -$port_skew_target} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early [[$iterm getNet] getName] $iterm
      } elseif {$offset > $port_skew_target} {
        incr late
      }
    }
  }
  utl::info FLW 991 "Round $round: [llength [concat {*}[dict values $early]]] port registers early on [dict size $early] leaf nets, $late late."
  if {[dict size $early] == 0} break

  dict for {net_name iterms} $early {
    set net [$block findNet $net_name]
    set located [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]
    set sorted [lmap entry [lsort -integer -index 0 $located] {lindex $entry 1}]
    for {set first 0} {$first < [llength $sorted]} {incr first $port_skew_group} {
      set group [lrange $sorted $first [expr {$first + $port_skew_group - 1}]]
      # An ECO finds the tree stage's buffers already there.
      while {[$block findInst "port_skew_$serial"] ne "NULL" || [$block findNet "port_skew_net_$serial"] ne "NULL"} {
        incr serial
      }
      set buffer [odb::dbInst_create $block $port_skew_buffer "port_skew_$serial"]
      set output [odb::dbNet_create $block "port_skew_net_$serial"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm connect $output
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr inserted
    }
  }
  detailed_placement
  # In an ECO the other nets keep their extracted parasitics.
  if {[info exists ::env(ECO_SPEF)]} {
    foreach {spef_corner spef} $::env(ECO_SPEF) {
      read_spef -corner $spef_corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
}
utl::info FLW 992 "$inserted buffers added on the clock pins of early port registers."
