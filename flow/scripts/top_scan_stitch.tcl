# SCAN CHAIN STITCHING OF THE TOP
# The top's own chains are the scan_in ports that reach no partition, which
# the RTL leaves unread. A chain never changes clock, so the clk and aclk
# flops get chains of their own, shared out by flop count. Within a clock
# the flops are cut into one vertical slab a chain by x, and a chain runs up
# its slab and back down. SDFH has only QN, so every link inverts.

set block [ord::get_db_block]
set max_chain_length 300

# OWN CHAINS
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chains $index
  }
}
if {[llength $chains] == 0} {
  utl::error FLW 951 "No scan_in port of the top is left free for its own chains."
}

# CLOCK OF EACH FLOP
# Before the tree a flop's clock pin is on a port net or behind one clock gate.
proc clock_port {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 952 "Scan flop [$inst getName] has no clock port behind its clock pin."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

# CHAINS PER CLOCK
# Each clock gets at least one chain and the rest go by flop count.
set flop_count 0
dict for {clock flops} $domains {
  incr flop_count [llength $flops]
}
set share {}
set given 0
dict for {clock flops} $domains {
  set count [expr {max(1, int([llength $flops] * [llength $chains] / double($flop_count)))}]
  dict set share $clock $count
  incr given $count
}
while {$given < [llength $chains]} {
  set worst ""
  dict for {clock count} $share {
    set load [expr {[llength [dict get $domains $clock]] / double($count)}]
    if {$worst eq "" || $load > $worst_load} {
      set worst $clock
      set worst_load $load
    }
  }
  dict incr share $worst
  incr given
}
if {$given > [llength $chains]} {
  utl::error FLW 953 "[dict size $domains] clocks need more than the [llength $chains] free chains."
}

# STITCH
proc stitch {block chain members} {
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
}

set next 0
set lengths {}
dict for {clock flops} $domains {
  set count [dict get $share $clock]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set slab 0} {$slab < $count} {incr slab} {
    set first [expr {$slab * $total / $count}]
    set last [expr {($slab + 1) * $total / $count - 1}]
    # Up the slab through every other flop and down through the rest, so
    # that both ends of the chain lie at the slab's south end, near the
    # scan ports.
    set rising [lsort -integer -index 1 [lrange $flops $first $last]]
    set up {}
    set down {}
    foreach {even odd} $rising {
      lappend up $even
      if {$odd ne ""} {
        set down [linsert $down 0 $odd]
      }
    }
    set members [concat $up $down]
    set chain [lindex $chains $next]
    stitch $block $chain $members
    lappend lengths [llength $members]
    utl::info FLW 954 "Chain $chain on $clock: [llength $members] flops."
    if {[llength $members] > $max_chain_length} {
      utl::warn FLW 955 "Chain $chain has [llength $members] flops, over $max_chain_length."
    }
    incr next
  }
}

utl::info FLW 956 "Stitched $flop_count scan flops into $next chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops."
