# TAPS
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
