# BROKEN CHAIN FOR THE FLUSH
# Writes a copy of $env(SCAN_ODB) with one fault, $env(SCAN_FAULT):
#   const  the SI of one flop in mid-chain is tied low
#   swap   two flops at opposite ends of the block, so in different chains,
#          exchange their SI nets

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# FLOPS IN MID-CHAIN
# A flop whose SI is driven straight by another scan flop's QN.
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend links [list $x [$inst getName] $inst]
    }
  }
}
if {[llength $links] < 2} {
  utl::error FLW 971 "No chain links found to break."
}
set links [lsort -integer -index 0 $links]

switch $::env(SCAN_FAULT) {
  const {
    set victim [lindex $links [expr {[llength $links] / 2}] 2]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
    set low [odb::dbNet_create $block scan_fault_low]
    [$tie findITerm L] connect $low
    [$victim findITerm SI] disconnect
    [$victim findITerm SI] connect $low
    puts "FAULT const [$victim getName]"
  }
  swap {
    set first [lindex $links 0 2]
    set second [lindex $links end 2]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$second findITerm SI] disconnect
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    puts "FAULT swap [$first getName] [$second getName]"
  }
  default {
    utl::error FLW 972 "Unknown fault $::env(SCAN_FAULT)."
  }
}

write_db $::env(SCAN_FAULT_ODB)
exit
