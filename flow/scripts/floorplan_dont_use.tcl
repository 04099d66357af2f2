# DONT USE BEFORE FLOORPLAN REPAIR
# The stock floorplan step repairs setup before any set_dont_use, and its VT
# swap then turns flops into SLVT ones. The list is applied first.
set_dont_use $::env(DONT_USE_CELLS)
