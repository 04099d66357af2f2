# SETUP REPAIR AFTER DETAILED PLACEMENT
# The stock place stage only buffers for slew and load, so the placed database
# would show unrepaired setup. Hold waits for the clock tree.

# The detailed placement session has not read the dont-use list, which keeps
# SLVT out of flops and the x1p and xp cells out of the design.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement

# LONG WIRES
# A level that sets CLS_MAX_WIRE_LENGTH (um) gets repeaters on every longer
# wire before setup repair. In walker-19 the key register files, in the
# south tier, drove their read data 100 to 120 um north to the hash logic
# unbuffered: 221 ps of wire on the worst path after the global route, which
# neither the slew repair (34 ps of slew) nor the setup repair split.
if {[info exists ::env(CLS_MAX_WIRE_LENGTH)] && $::env(CLS_MAX_WIRE_LENGTH) ne ""} {
  repair_design -max_wire_length $::env(CLS_MAX_WIRE_LENGTH) -verbose
  estimate_parasitics -placement
}

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

# SCAN ENABLE
# The SDC holds scan_en at 0, and repair leaves a constant net alone, so its
# fanout is buffered here with the case analysis lifted (walker-15: 0.570 ns
# of slew on the configuration words' SE pins in signoff).
# The top's channel crossings are dont_touch, which stops this repair
# (RSZ-3006), and its scan enable met the slew limit in top-17.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] > 0 && $::env(DESIGN_NAME) ne "cls_top"} {
  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis 0 $scan_enable
}

detailed_placement
# At the top the mirroring pass gave a different result for the same
# database with the session's paths and environment (release-1 against
# top-15), so the top flips cells with the seeded improvement pass instead.
if {[info exists ::env(CLS_IMPROVE_PLACEMENT)] && $::env(CLS_IMPROVE_PLACEMENT)} {
  improve_placement -max_displacement $::env(DPO_MAX_DISPLACEMENT)
} else {
  optimize_mirroring
}
check_placement -verbose
estimate_parasitics -placement

# Cells added since the grid was built have no supply yet.
global_connect

# REPORTS
sta::redirect_file_begin $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
sta::redirect_file_end
