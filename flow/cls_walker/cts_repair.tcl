# SETUP REPAIR ON THE BUILT TREE
# The walker's slot clock gates see their clock well ahead of the registers
# that drive their enables, and a repair over every failing endpoint ran
# past 45 minutes without moving the worst slack. The repair on the tree is
# held to the worst tenth of the endpoints; the global route stage repairs
# again.
set ::env(TNS_END_PERCENT) 10
source $::env(FLOW_DIR)/scripts/cts_repair.tcl
