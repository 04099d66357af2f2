# PARTITION CLOCK PINS
# Shared by the top's tree stage (cts_repair.tcl) and the top's ECO
# (partition_align.tcl): clock arrivals at pins, the partitions' insertion
# delays, and the buffers in front of a partition clock pin that bring its
# registers to the top's mean.

# The latest rising arrival at a pin at one corner, in seconds.
proc late_arrival {pin_name corner} {
  sta::find_timing_cmd 1
  return [pin_late_arrival [get_pins $pin_name] $corner]
}

# The same for a pin object, on timing already found.
proc pin_late_arrival {pin corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} continue
      set value [$path arrival]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
    $paths finish
  }
  return $latest
}

# The mean late arrival of a clock at the top's own registers, in ps, with
# the partitions and SRAMs (blocks) and the other clock's registers left
# out. A partition's registers are clocked at its pin's late arrival plus
# the late insertion of its clock figures, so this, not signoff's
# mean_clock_arrival (taken midway between early and late), is what they
# are aligned with: against the midway mean, top-23's partitions ended
# about 5% (some 40 ps at SS) early in flat timing.
proc top_late_mean {clock corner} {
  sta::find_timing_cmd 1
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
    set arrival [pin_late_arrival $pin $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 1049 "No register of $clock with an arrival at $corner."
  }
  return [expr {$sum / $count * 1e12}]
}

# The mean over each partition's registers in its clock figures, into
# ::partition_insertion(LEVEL,CORNER) in ps.
proc read_partition_insertion {corner} {
  foreach level {cls_bank cls_walker} {
    set figures $::env(CLS_BUILD)/$level/clock_figures.txt
    if {![file exists $figures]} {
      utl::error FLW 1001 "No clock figures of $level ($figures)."
    }
    set stream [open $figures]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+) clk register \d+ \S+ (\S+) \S+$} $line -> figure_corner mean]} {
        set ::partition_insertion($level,$figure_corner) $mean
      }
    }
    close $stream
    if {![info exists ::partition_insertion($level,$corner)]} {
      utl::error FLW 1002 "$figures has no register figure at $corner."
    }
  }
}

# When a partition's registers are clocked: the top's arrival at its clock
# pin plus its insertion, in ps.
proc partition_late {inst insertion corner} {
  set arrival [late_arrival [$inst getName]/clk $corner]
  if {$arrival eq ""} {
    utl::error FLW 1008 "No clock arrival at [$inst getName]/clk at $corner."
  }
  return [expr {$arrival * 1e12 + $insertion}]
}

# Parasitics after a change: the tree stage estimates them; an ECO (with
# ECO_SPEF) reads its extraction again, which leaves new nets without
# parasitics. Estimating in an ECO mixes the two sources, and the repair
# after it stops (EST-0104, or GRT-0703 in the incremental global route).
proc clock_pins_parasitics {} {
  if {[info exists ::env(ECO_SPEF)]} {
    foreach {spef_corner spef} $::env(ECO_SPEF) {
      read_spef -corner $spef_corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
}

# Buffers (BUFx8, about 24 ps each) go in front of a partition's clock pin,
# one at a time, each legalized and timed before the next, until its
# registers meet the target to within half a buffer delay. The buffers are
# named PREFIX_N and their nets PREFIX_net_N. It returns the number of
# buffers and the partition's registers' arrival in ps.
proc align_partition_pin {inst insertion target corner prefix late} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set stage_delay 24.0
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst_box [$inst getBBox]
  set step_x 0
  set step_y 0
  if {$y <= [$inst_box yMin]} {
    set step_y -$dbu
  } elseif {$y >= [$inst_box yMax]} {
    set step_y $dbu
  } elseif {$x <= [$inst_box xMin]} {
    set step_x -$dbu
  } else {
    set step_x $dbu
  }
  for {set stage 0} {$stage < 16 && $target - $late > $stage_delay / 2} {incr stage} {
    set input_net [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}_$stage"]
    set output_net [odb::dbNet_create $block "${prefix}_net_$stage"]
    $output_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $pin connect $output_net
    $buffer setLocation [expr {$x + 2 * $step_x + $stage * $step_x * 3 / 10}] \
      [expr {$y + 2 * $step_y + $stage * $step_y * 3 / 10}]
    $buffer setPlacementStatus PLACED
    detailed_placement
    clock_pins_parasitics
    set previous $late
    set late [partition_late $inst $insertion $corner]
    # A buffer that overshoots by more than it closes comes out again.
    if {$late - $target > $target - $previous} {
      $pin disconnect
      $pin connect $input_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      detailed_placement
      clock_pins_parasitics
      set late $previous
      break
    }
  }
  return [list $stage $late]
}
