# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the registers that they talk to and costs hold buffers. Their
# clock pins leave the net here and join the register tree after it is
# built (cts_repair.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin]} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 951 "SRAM [$inst getName] has no net on its $pin pin."
    }
    if {[[$iterm getNet] getName] ne "clk"} {
      utl::error FLW 956 "SRAM [$inst getName] $pin is on [[$iterm getNet] getName], not the clock port, so it cannot move to the register tree."
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
    incr found
  }
  if {$found == 0} {
    utl::error FLW 955 "SRAM [$inst getName] has no clock pin."
  }
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net for the tree."

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5
# and above.
set_wire_rc -clock -layer M5

# Clock-tree cells, dummy loads among them, are never SLVT.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
