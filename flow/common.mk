# DESIGN
export PLATFORM            = asap7
export PROJECT_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR            = $(PROJECT_DIR)/flow
export SYNTH_HDL_FRONTEND  = slang

# LVT comes first, so flops, ties and hold buffers are LVT. SLVT is kept out of
# sequential and clock cells by DONT_USE_CELLS in the root Makefile.
export ASAP7_USE_VT        = LVT RVT SLVT

# CORNERS
# Synthesis maps at the slow corner. Every later stage loads both corners, and
# the macros have only a typical view, so that view goes into both lists.
export CORNER              = WC
export CORNERS             = WC BC
export WC_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY     = fake.*

# REVISION
# The final revision's define, from the root Makefile's REVISION.
export VERILOG_DEFINES = $(if $(filter final,$(REVISION)),-D CLS_FINAL)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 833
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export TNS_END_PERCENT     = 100
export SKIP_REPORT_METRICS = 0

# CLOCK TREE
# Timing is repaired in the POST_CTS hook, after the SDC is read again with
# the tree's arrivals. The flow unsets SDC_FILE by then, so the hook takes
# it as CLS_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL         = $(FLOW_DIR)/scripts/cts_sram_detach.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/scripts/cts_repair.tcl
export CLS_SDC             = $(SDC_FILE)
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The flow's hold figures, with both corners in one session, read up to
# 25 ps better than signoff's one corner at a time (bank-12: -25.4 ps at FF
# in signoff where the flow closed at its margin of 6 ps).
export HOLD_SLACK_MARGIN   = 30

# ROUTING
# The repair at global route keeps hold to a smaller margin than the tree
# stage, since nothing repairs slew after it (flow/scripts/grt_hold_margin.tcl).
export GRT_HOLD_SLACK_MARGIN = 6
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
# The platform has no metal fill rules (FILL_CONFIG), so the finish stage
# adds filler cells only.
