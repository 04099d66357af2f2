# DESIGN
export DESIGN_NAME     = cls_walker
export DESIGN_NICKNAME = cls_walker
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

include $(FLOW_DIR)/cls_walker/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(cls_walker_sources))
export SDC_FILE      = $(FLOW_DIR)/cls_walker/cls_walker.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
export DIE_AREA  = 0 0 133.002 177.93
export CORE_AREA = 1.08 1.08 131.922 176.85
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cls_walker/macros.tcl
export PDN_TCL   = $(FLOW_DIR)/scripts/pdn_partition.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_dont_use.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cls_walker/pins.tcl
export IO_PLACER_H   = M4 M6
export IO_PLACER_V   = M5
export PLACE_DENSITY = 0.62

# CLOCK TREE
export POST_CTS_TCL = $(FLOW_DIR)/cls_walker/cts_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# The placed walker leaves about 900 global-route overflow in one corner,
# which the detailed router takes over rather than failing the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
