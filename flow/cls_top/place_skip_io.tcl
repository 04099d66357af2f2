# REGIONS AND SCAN CHAINS
# The top's chains link flops by their places, so the regions are applied
# to the first global placement before stitching. The pin placer that
# follows then sees the chains and puts each scan port near its chain's
# ends. Stitched on the first placement alone (top-18), chains ran between
# regions; stitched after the pin placer (top-19), a chain ending in the
# north-east channel left its scan port 310 um away at the south edge with
# 1.6 ns of slew.
source $::env(FLOW_DIR)/cls_top/regions.tcl
source $::env(FLOW_DIR)/scripts/top_scan_stitch.tcl
