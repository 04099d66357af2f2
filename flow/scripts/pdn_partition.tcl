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
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
