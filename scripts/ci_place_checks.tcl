# Each report goes between SECTION and END lines for judge_place_report.sh.
set level $::env(CHECK_LEVEL)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach lib [glob $libs/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $libs/$macro.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

puts "SECTION sdc"
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/$level/$level.func.sdc"}]
puts "END sdc"

puts "SECTION unconstrained"
check_setup -verbose -unconstrained_endpoints
puts "END unconstrained"

puts "SECTION macros"
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "illegal macro $name: not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "illegal macro $name: outside the die"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "illegal macro $name: overlaps [$other getName]"
    }
  }
}
puts "macros checked: [llength $macros]"
puts "END macros"

puts "SECTION placement"
check_placement -verbose
puts "END placement"

puts "SECTION supply"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    puts "unconnected supply: no net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    puts "unconnected supply: $net: $message"
  }
}
puts "supply pins without a net: $open_pins"
puts "END supply"
