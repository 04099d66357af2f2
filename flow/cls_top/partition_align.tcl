# PARTITION CLOCK PINS ON EXTRACTED PARASITICS
# The tree stage aligns each partition's registers with the top's mean on
# the placement estimate. On top-22's extracted parasitics the top's
# registers came about 40 ps later, and the partitions' 40 to 60 ps
# earlier, than that estimate, and flat timing read -100.5 ps from the
# top's registers into the partitions. The top's ECO (ECO_PARTITION_ALIGN
# = 1) aligns them again on the extraction: a partition whose registers
# come early gets more buffers in front of its clock pin; one that comes
# late is reported, since the ECO does not take delay out of the tree.
# Both sides are late arrivals (top_late_mean, clock_pins.tcl).
source $::env(FLOW_DIR)/cls_top/clock_pins.tcl
set align_corner [lindex $::env(CORNERS) 0]
read_partition_insertion $align_corner
set align_target [top_late_mean clk $align_corner]
foreach inst [[ord::get_db_block] getInsts] {
  set level [[$inst getMaster] getName]
  if {$level ni {cls_bank cls_walker}} continue
  set name [$inst getName]
  set insertion $::partition_insertion($level,$align_corner)
  set late [partition_late $inst $insertion $align_corner]
  utl::info FLW 1042 [format "%s: registers at %.1f ps against the top's %.1f ps on the extraction." \
    $name $late $align_target]
  if {$late - $align_target > 12.0} {
    utl::warn FLW 1043 [format "%s: registers %.1f ps after the top's mean; the ECO adds no delay to them." \
      $name [expr {$late - $align_target}]]
    continue
  }
  lassign [align_partition_pin $inst $insertion $align_target $align_corner ${name}_eco_align $late] \
    stages late
  utl::info FLW 1044 [format "%s: %d buffers, registers at %.1f ps." $name $stages $late]
}
