# DESIGN
export DESIGN_NAME     = cls_bank
export DESIGN_NICKNAME = cls_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

include $(FLOW_DIR)/cls_bank/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(cls_bank_sources))
export SDC_FILE      = $(FLOW_DIR)/cls_bank/cls_bank.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
export DIE_AREA  = 0 0 165.24 111.51
export CORE_AREA = 1.08 1.08 164.16 110.43
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cls_bank/macros.tcl
export PDN_TCL   = $(FLOW_DIR)/scripts/pdn_partition.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_dont_use.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cls_bank/pins.tcl
export IO_PLACER_H   = M4 M6
export IO_PLACER_V   = M5
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Leaf clusters of at most 12 registers within 20 um: at the builder's
# default diameter of 50 um, bank-14's leaf nets under the queue gates
# spanned up to 80 um and their clock pins read 238 ps of slew at TT.
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 20
# Port registers more than this early against the mean arrival get buffers
# on their clock pins after the tree (port_skew.tcl), in ps; the limit is
# 41.65 ps (bank-16: 24 of 607 up to 65.6 ps, early).
export PORT_SKEW_TARGET = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_hold_margin.tcl
