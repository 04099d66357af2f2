# SCAN CHAIN STITCHING
# This runs after global placement without the pins, so that pin placement and
# port buffering see the chains. The chain count is the number of scan_in
# ports. Flops are ordered by location: the block is cut into one vertical
# slab a chain, each holding an equal share of the flops by x, and a chain
# runs up or down its slab. Every partition flop is on clk, so no chain
# changes clock. SDFH has only QN, so every link inverts.

set block [ord::get_db_block]
set max_chain_length 300

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 911 "The block has no scan_in ports."
}

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chains - 1) / $chains}]
# Too few chains is a package setting, so the flow goes on and the floorplan
# check fails on the length.
if {$chain_length > $max_chain_length} {
  utl::warn FLW 912 "$flop_count flops in $chains chains give $chain_length flops a chain, over $max_chain_length."
}
set flops [lsort -integer -index 0 $flops]

# STITCH
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
  set members [lsort -integer -index 1 $order [lrange $flops $first $last]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }

  foreach member $members {
    set flop [lindex $member 2]
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $source
    }
  }

  # The RTL ties scan_out low; the tie cell goes and the port takes the last QN.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $source
  lappend lengths [llength $members]
}

utl::info FLW 913 "Stitched $flop_count scan flops into $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops."
