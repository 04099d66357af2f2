# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. The two masters have
# different pin counts, so odb cannot swap them in place: each flop is rebuilt
# under its own name on its own nets. SI stays open until the chains are
# stitched after global placement.

# The functional SDC holds scan_en low. The flow frees it again, because a net
# under case analysis is neither buffered nor repaired, and scan_en drives every
# flop. Sign-off reads the SDC as written.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name."
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops that keep no scan twin would break the chains, so none may be left.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 902 "[llength $plain] storage cells have no scan twin: [lrange $plain 0 9]"
}

utl::info FLW 903 "Swapped $swapped flops to scan flops."
