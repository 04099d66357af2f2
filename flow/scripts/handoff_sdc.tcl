# LIBRARIES AND PARASITICS
# One session at the slow corner, so each port budget is taken against the
# register nearest the mean clock arrival at SS.
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS OF ONE MODE
# The port budgets read the built tree's arrivals once this flag is set.
# The mode's SDC is written out whole, with every reference register named,
# so the hand-off needs none of the files that it sources.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
