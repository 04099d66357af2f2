# LAYOUT PICTURE DATA
# The level's own congestion script (IMAGES_ROUTE_SCRIPT) loads the placed
# database and routes it, so that the picture shows the congestion that the
# level's flow reports.

source $::env(IMAGES_ROUTE_SCRIPT)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set data [open $::env(IMAGES_DATA) w]
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# OUTLINES
set die [$block getDieArea]
puts $data "design [$block getName]"
puts $data "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

# BLOCK INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $data "block [$inst getName] [$master getName] [$inst getOrient]\
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# PLACEMENT DENSITY
# Cell and row area are summed per square bin from the die origin. Fill is
# left out, taps and ties are counted, as in the utilization figure.
set bin [ord::microns_to_dbu $::env(IMAGES_BIN)]
set origin_x [$die xMin]
set origin_y [$die yMin]
set columns [expr {([$die xMax] - $origin_x + $bin - 1) / $bin}]
set rows [expr {([$die yMax] - $origin_y + $bin - 1) / $bin}]

proc add_area {grid_name box} {
  upvar $grid_name grid
  global bin origin_x origin_y
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set ix [expr {($x0 - $origin_x) / $bin}]} {$origin_x + $ix * $bin < $x1} {incr ix} {
    set left [expr {max($x0, $origin_x + $ix * $bin)}]
    set right [expr {min($x1, $origin_x + ($ix + 1) * $bin)}]
    for {set iy [expr {($y0 - $origin_y) / $bin}]} {$origin_y + $iy * $bin < $y1} {incr iy} {
      set bottom [expr {max($y0, $origin_y + $iy * $bin)}]
      set top [expr {min($y1, $origin_y + ($iy + 1) * $bin)}]
      if {[info exists grid($ix,$iy)]} {
        set grid($ix,$iy) [expr {$grid($ix,$iy) + ($right - $left) * ($top - $bottom)}]
      } else {
        set grid($ix,$iy) [expr {($right - $left) * ($top - $bottom)}]
      }
    }
  }
}

foreach row [$block getRows] {
  add_area row_area [$row getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  add_area cell_area [$inst getBBox]
}

set bin_area [expr {double($bin) * $bin}]
puts $data "bins $::env(IMAGES_BIN) $columns $rows [microns $origin_x] [microns $origin_y]"
for {set iy 0} {$iy < $rows} {incr iy} {
  for {set ix 0} {$ix < $columns} {incr ix} {
    set rows_here [expr {[info exists row_area($ix,$iy)] ? $row_area($ix,$iy) : 0}]
    set cells_here [expr {[info exists cell_area($ix,$iy)] ? $cell_area($ix,$iy) : 0}]
    if {$rows_here > 0 || $cells_here > 0} {
      puts $data [format "density %d %d %.4f %.4f" $ix $iy \
        [expr {$cells_here / $bin_area}] [expr {$rows_here / $bin_area}]]
    }
  }
}

# ROUTING USAGE
# The router counts the tracks that blockages, the supply grid and the
# layer adjustment take away as used, so a GCell over a macro reads near its
# capacity on the layers that the macro blocks.
set grid [$block getGCellGrid]
puts $data "gcell_x [lmap x [$grid getGridX] {microns $x}] [microns [$die xMax]]"
puts $data "gcell_y [lmap y [$grid getGridY] {microns $y}] [microns [$die yMax]]"
set gcell_columns [llength [$grid getGridX]]
set gcell_rows [llength [$grid getGridY]]
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $first || $level > $last} {
    continue
  }
  puts $data "layer [$layer getName] [string tolower [$layer getDirection]]"
  for {set iy 0} {$iy < $gcell_rows} {incr iy} {
    for {set ix 0} {$ix < $gcell_columns} {incr ix} {
      set capacity [$grid getCapacity $layer $ix $iy]
      set usage [$grid getUsage $layer $ix $iy]
      if {$capacity > 0 || $usage > 0} {
        puts $data "usage [$layer getName] $ix $iy $usage $capacity"
      }
    }
  }
}
close $data
