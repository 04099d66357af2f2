# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, pins on M6. The top lands its via
# stacks from M7 on the M6 straps, so nothing of the grid goes above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch may be set smaller for a level whose macro channels hold rows
# narrower than 5.4 um: such a row is cut off unless a VDD and a VSS strap
# both cross it (PDN_M5_PITCH).
# Or the offset may be set so that at the stock pitch a strap pair falls in
# every such channel (PDN_M5_OFFSET, from the core's west edge to the first
# strap's centre).
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] && $::env(PDN_M5_PITCH) ne "" ? $::env(PDN_M5_PITCH) : 5.4}]
set m5_offset [expr {[info exists ::env(PDN_M5_OFFSET)] && $::env(PDN_M5_OFFSET) ne "" ? $::env(PDN_M5_OFFSET) : 0.300}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro. The core M5 straps run
# over the macros, which block only M1 to M4, and drop vias onto the bars.
set sram_halo 2.0
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $sram_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

# DENSE SRAM GRID
# A macro narrower than a few core pitches meets one strap of a net, and its
# whole current then runs through that strap and along its M4 bars. The
# macros named in PDN_SRAM_M5_CELLS get M5 straps of their own at the pitch
# PDN_SRAM_M5_PITCH, which replace the core straps over them.
if {[info exists ::env(PDN_SRAM_M5_PITCH)] && $::env(PDN_SRAM_M5_PITCH) ne ""} {
  define_pdn_grid -name sram_dense -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [lrepeat 4 $sram_halo] -cells $::env(PDN_SRAM_M5_CELLS)
  add_pdn_stripe -grid sram_dense -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.3
  add_pdn_connect -grid sram_dense -layers {M4 M5}
  add_pdn_connect -grid sram_dense -layers {M5 M6}
}

# CHANNEL STRAPS
# A channel between two macros whose rows are narrower than the M5 pitch is
# crossed by one strap pair, and a clock buffer at its far side draws
# through up to 3.8 um of M1 and M2 rail. Each such channel between the
# macros named in PDN_CHANNEL_STRAP_CELLS gets a second pair at the side
# farther from the first. It runs the full core height like the others.
if {[info exists ::env(PDN_CHANNEL_STRAP_CELLS)] && $::env(PDN_CHANNEL_STRAP_CELLS) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set tiers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PDN_CHANNEL_STRAP_CELLS)} {
      continue
    }
    set box [$inst getBBox]
    dict lappend tiers [$box yMin] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }

  # A pair spans from 0.06 um west of its offset to 0.252 um east of it.
  set pair_west -0.06
  set pair_east 0.252
  set margin 0.24
  dict for {y macros} $tiers {
    set macros [lsort -real -index 0 $macros]
    foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
      set channel_west [expr {[lindex $west 1] + $sram_halo}]
      set channel_east [expr {[lindex $east 0] - $sram_halo}]
      set first [expr {$core_west + $m5_offset + ceil(($channel_west - $pair_west - $core_west - $m5_offset) / $m5_pitch) * $m5_pitch}]
      set last [expr {$core_west + $m5_offset + floor(($channel_east - $pair_east - $core_west - $m5_offset) / $m5_pitch) * $m5_pitch}]
      if {$last < $first} {
        continue
      }
      if {$first + $pair_west - $channel_west > $channel_east - $last - $pair_east} {
        set centre [expr {$channel_west + $margin - $pair_west}]
      } else {
        set centre [expr {$channel_east - $margin - $pair_east}]
      }
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
        -offset [format %.3f [expr {$centre - $core_west}]] -number_of_straps 1
    }
  }
}
