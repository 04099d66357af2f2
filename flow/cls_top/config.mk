# DESIGN
export DESIGN_NAME     = cls_top
export DESIGN_NICKNAME = cls_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

include $(FLOW_DIR)/cls_top/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(cls_top_sources)) \
                       $(PROJECT_DIR)/build/cls_top/partition_stubs.v
export SDC_FILE      = $(FLOW_DIR)/cls_top/cls_top.func.sdc

# PARTITIONS
# Both partitions come in as abstracts of their placed databases. Synthesis
# reads the slow view, and every later stage reads the view of its corner.
abstracts = $(PROJECT_DIR)/build/abstracts
export ADDITIONAL_LEFS = $(abstracts)/cls_bank.lef $(abstracts)/cls_walker.lef
export ADDITIONAL_LIBS = $(abstracts)/cls_bank_WC.lib $(abstracts)/cls_walker_WC.lib
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(abstracts)/cls_bank_WC.lib $(abstracts)/cls_walker_WC.lib
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(abstracts)/cls_bank_BC.lib $(abstracts)/cls_walker_BC.lib

# FLOORPLAN
# Two banks, two 11.88 um channels and the walker across. Up the die, the
# walker from the region under it to its top edge, 1.8 um above the north
# banks. The core is 1.08 um inside the die, with 0.1 um to spare in x.
export DIE_AREA  = 0 0 551.556 219.24
export CORE_AREA = 1.08 1.08 550.476 218.16
export MAKE_TRACKS = $(FLOW_DIR)/cls_top/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cls_top/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export TAPCELL_TCL = $(FLOW_DIR)/scripts/top_tapcell.tcl
export PDN_TCL     = $(FLOW_DIR)/cls_top/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/top_scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cls_top/pins.tcl
export IO_PLACER_H   = M4 M6
export IO_PLACER_V   = M5
export PLACE_DENSITY = 0.55

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
