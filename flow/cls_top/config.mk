# DESIGN
export DESIGN_NAME     = cls_top
export DESIGN_NICKNAME = cls_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

include $(FLOW_DIR)/cls_top/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(cls_top_sources)) \
                       $(CLS_BUILD)/cls_top/partition_stubs.v
export SDC_FILE      = $(FLOW_DIR)/cls_top/cls_top.func.sdc
# The build folder that holds the partitions' abstracts (make's BUILD).
CLS_BUILD ?= $(PROJECT_DIR)/build

# The partitions come in as abstracts of their placed databases. Synthesis
# reads the slow view, which makes them black boxes, and every later stage
# reads the view of its corner. With black boxes from the stubs alone, the
# netlist joins bus slices of the top's ports to the partitions, and
# OpenROAD leaves those pins unconnected.
abstracts = $(CLS_BUILD)/abstracts
export ADDITIONAL_LEFS = $(abstracts)/cls_bank.lef $(abstracts)/cls_walker.lef
export ADDITIONAL_LIBS = $(abstracts)/cls_bank_WC.lib $(abstracts)/cls_walker_WC.lib
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(abstracts)/cls_bank_WC.lib $(abstracts)/cls_walker_WC.lib
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(abstracts)/cls_bank_BC.lib $(abstracts)/cls_walker_BC.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_dont_use.tcl

# The die follows the outlines of the partitions as placed, read from their
# abstracts: two banks, two 11.88 um channels and the walker across, with
# 0.108 um to spare; two banks and the middle channel up, with 2.16 um for
# the walker to sit at the height of its pins. The core is 1.08 um inside.
partition_outlines := $(foreach level,cls_bank cls_walker,\
  $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(abstracts)/$(level).lef))
die_size := $(shell echo $(partition_outlines) | \
  awk 'NF == 4 { printf "%.3f %.3f", 2 * 1.08 + 2 * $$1 + $$3 + 2 * 11.88 + 0.108, 2 * 1.08 + 2 * $$2 + 11.88 + 2.16 }')
export DIE_AREA  = 0 0 $(die_size)
export CORE_AREA = 1.08 1.08 $(shell echo $(die_size) | awk '{ printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08 }')
export MAKE_TRACKS = $(FLOW_DIR)/cls_top/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cls_top/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL     = $(FLOW_DIR)/cls_top/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cls_top/pins.tcl
export IO_PLACER_H   = M4 M6
export IO_PLACER_V   = M5
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/cls_top/place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cls_top/regions.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/top_channel_crossings.tcl
# Timing-driven placement is off: its virtual repair stops on the scan
# enable net, which spans the die between the partitions (RSZ-2008).
export GPL_TIMING_DRIVEN = 0
# The improvement pass replaces the mirroring pass after detailed placement
# (flow/scripts/place_repair.tcl).
export CLS_IMPROVE_PLACEMENT = 1

# CLOCK TREE
export POST_CTS_TCL = $(FLOW_DIR)/cls_top/cts_repair.tcl
# The stock arguments without the tree builder's double-spacing rule, as in
# the walker: the global route after the tree otherwise drops it net by net
# (GRT-0273) in the crowded channels.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list "$(CTS_BUF_LIST)"
# At the shared 30 ps, hold repair on the tree put 5,552 delay cells on the
# partitions' ports in the channels (top-12), the global route overflowed
# 2,034 times against top-11's 1,113, and the router still had 8,930
# violations after its second round (top-11: 1,072).
export HOLD_SLACK_MARGIN = 6
# Port registers more than this early against their clock's mean arrival
# get buffers on their clock pins after the tree (port_skew.tcl), in ps.
export PORT_SKEW_TARGET = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Overflow left at the bank pin edges goes on to the detailed router rather
# than failing the stage; it is reported in the runs. Further rounds of
# rip-up pushed it into the partitions, where no layer but M7 is free.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cls_top/route_tracks.tcl
# As in the walker: the kit has no diode cell, and the antenna pass after an
# overflowing global route left no routes for the parasitics (EST-0005).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# In top-11 to top-15 the detailed router's violations fell slowly after
# its sixth round, and the first full pass stopped it there. Most of them
# were two clock nets across the walker and the M5 straps on the banks' pin
# edges, both now taken away (cts_repair.tcl, pdn.tcl), so the router gets
# up to 24 rounds.
export DETAILED_ROUTE_END_ITERATION = 24
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISH
# The partitions' layouts go into the top's GDS.
export ADDITIONAL_GDS = $(CLS_BUILD)/cls_bank/final.gds $(CLS_BUILD)/cls_walker/final.gds
