# ACLK ALIGNED WITH CLK
# aclk is divided from clk outside the block with aligned edges, so the two
# trees must end at the same time. The clk tree is built out to the
# partitions' insertion delay and ends several hundred ps after the small
# aclk tree, so a chain of buffers at the aclk port takes up the difference.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CLS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
set difference [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival aclk $corner]}]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set stage_delay 24.0
set stages [expr {max(0, int(round($difference / $stage_delay)))}]
utl::info FLW 981 "clk ends [format %.1f $difference] ps after aclk at $corner: $stages buffers at the aclk port."

set block [ord::get_db_block]
set root [$block findNet aclk]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set pin_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
set input_net $root
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master "aclk_align_$stage"]
  set output_net [odb::dbNet_create $block "aclk_align_net_$stage"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $dbu + $stage * $dbu * 3 / 10}]
  $buffer setPlacementStatus PLACED
  set input_net $output_net
}
if {$stages > 0} {
  foreach iterm $loads {
    $iterm connect $input_net
  }
}
detailed_placement

source $::env(FLOW_DIR)/scripts/cts_repair.tcl
