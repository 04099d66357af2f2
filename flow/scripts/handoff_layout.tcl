source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# LIBRARIES
# The netlist drops cells that have no timing view, so the slow corner's
# libraries are read, though nothing is timed here.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)

# PARASITICS
# The kit has one set of extraction rules, without process corners, so one
# file serves the SS and FF views alike. Extraction rewrites the wires in
# memory, so nothing is written to the database after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
