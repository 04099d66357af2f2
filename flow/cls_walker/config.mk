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
# The height is twelve rows lower than walker-11's (177.93 um): with the
# receipt registers of each port's slots and the stop threshold in the hash
# stage, walker-12 placed 7,426 um2 of cells over 14,429 um2 of rows (51.5%).
export DIE_AREA  = 0 0 133.002 174.69
export CORE_AREA = 1.08 1.08 131.922 173.61
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cls_walker/macros.tcl
export PDN_TCL   = $(FLOW_DIR)/scripts/pdn_partition.tcl
# The register files' channels hold rows 4.37 um wide, less than the stock
# M5 pitch of 5.4 um: in walker-11 the rows of the channel at x = 102 um met
# no VSS strap (1,112 pins cut off in signoff). walker-14 set a 3.6 um
# pitch, and its M2-to-M5 via stacks, half as many again, took M3 to 78%
# use at global route and stood beside most of the detailed router's last
# violations. At the stock pitch, offsets from 2.54 to 3.31 um put a VDD and
# a VSS strap across each of the six channels under 12 um wide (read off
# walker-14's floorplan); the middle one is taken.
export PDN_M5_OFFSET = 2.928
# A register file is 8.36 um wide and meets one or two straps of a net, so
# the key row dropped 13.4 to 13.7 mV (1.9 to 2.0%) on walker-15's database
# with the stack-column feeds. Straps at 1.08 um over the register files
# take the macros to 3.4 mV.
export PDN_SRAM_M5_PITCH = 1.08
export PDN_SRAM_M5_CELLS = fakeregfile_64x64
# The SRAM clock buffers at the far side of a register file channel then
# dropped 8.3 mV on VDD through the rails. A second strap pair at that side
# takes them to 3.0 mV.
export PDN_CHANNEL_STRAP_CELLS = fakeregfile_64x64
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_dont_use.tcl
# Wire capacitance in every estimate from here on, placement's, the tree's
# and the global route's, times the factor that signoff's extraction of
# walker-25 gave against the platform's values (layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/cls_walker/layer_rc.tcl
export CLS_WIRE_CAP_SCALE = 1.19
# The descriptor SRAMs' read pins, all in the lowest 12.3 um of their pin
# edge, leave on M4 and turn down on M3 between the edge and the first strap
# pair's via stacks, 2.0 to 2.6 um away: walker-17 to walker-19 ended their
# route with shorts to those stacks at port 1's lowest read pins, where
# walker-19's global route overflowed most. The stacks below M5 leave a
# zone 5 um deep beside the read pins (pdn_escape.tcl).
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_escape.tcl
export PDN_ESCAPE_CELLS = fakeram7_64x256
export PDN_ESCAPE_DEPTH = 5.0
export PDN_ESCAPE_PIN_HEIGHT = 13.3

# PLACEMENT
# Repeaters on every wire over 100 um before setup repair (place_repair.tcl):
# walker-19's key register files drove their read data 100 to 120 um north
# to the hash logic unbuffered, 221 ps of wire on the worst path. On its
# placed database 100 um gave 794 repeaters, one on each of those nets, and
# 60 um gave 2,901 and a worse placed slack (the resizer's own estimate puts
# the best repeater spacing at 151 um, on the placement's wire model).
export CLS_MAX_WIRE_LENGTH = 100
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cls_walker/pins.tcl
export IO_PLACER_H   = M4 M6
export IO_PLACER_V   = M5
export PLACE_DENSITY = 0.62

# CLOCK TREE
export POST_CTS_TCL = $(FLOW_DIR)/cls_walker/cts_repair.tcl
# At the shared 30 ps, hold repair on the tree added 6.3% of area in delay
# cells and the detailed placement after it left 140 cells around the
# configuration registers without a site (DPL-0036, walker-13).
export HOLD_SLACK_MARGIN = 6
# The stock arguments, without the tree builder's double-spacing rule on the
# clock nets: with it, the global route after the tree spent over an hour
# dropping the rule net by net (GRT-0273) among 1,928 clock nets.
# Leaf clusters of at most 12 registers within 20 um, as in the bank
# (walker-15: 113.5 ps of clock-pin slew at TT on 79 pins).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size 12 -sink_clustering_max_diameter 20 -buf_list "$(CTS_BUF_LIST)"
# The SRAMs take their clock from the register tree's root through one
# buffer a macro tier, each with its own buffer beside its pin
# (CLS_SRAM_TIER_CLOCK, cts_repair.tcl). walker-17 to walker-19 hung each
# SRAM on its nearest leaf's input net: walker-19's signoff clocked them at
# 439.5 ps against the registers' 392.2 ps (SS), and its descriptor SRAMs'
# one-sink clock nets, 61 to 71 um long from the tap, read 78.5 to 104.1 ps
# of slew. The SRAM clock step, which moves each SRAM up the tree toward
# the registers' mean, took all 21 to the register tree's root in walker-16
# and spread the registers' arrivals from 95 to 188 ps; tried again on
# walker-19's placement with the buffers at their taps, it took all 21 to
# the root again, and each next SRAM came later (port 2's at 382 to 395 ps
# against a mean of 348.6 ps). The tier clock, on the same placement, put
# the 21 SRAMs at 357.1 to 374.6 ps against a mean of 349.8 ps.
export CLS_SRAM_TIER_CLOCK = 1
# Delay buffers ahead of the register tree's root come out while the
# ungated registers stand more than 15 ps after the mean of all registers
# (walker-18: 45 ps after, with 118 late port registers among them).
export CLS_UNGATED_BALANCE = 1
# Port registers more than this early against the mean arrival get buffers
# on their clock pins after the tree (port_skew.tcl), in ps; the limit is
# 41.65 ps (walker-15: 20 of 1,386 up to 45.8 ps).
export PORT_SKEW_TARGET = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Overflow that the global router leaves, at the SRAM pin edges where hold
# repair puts its delay cells, goes on to the detailed router rather than
# failing the stage. Each extra round of the global router took 3 to 4
# minutes after the tree, so it gets 10 rather than 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cls_walker/grt_pre.tcl
# walker-16's detailed route was at 6 violations by round 31 and held one
# short for the last 17 rounds, some of 15 minutes: the router stops after
# round 30, and the ECO stage routes again the nets of what is left.
export DETAILED_ROUTE_END_ITERATION = 30
# walker-11's repair after the global route ended with a detailed placement
# that found no site within 27 um for three cells beside the configuration
# registers (DPL-0036), and walker-12 to walker-14 skipped it. The soft
# blockage over the configuration channel (from walker-14) cleared the same
# failure after the tree, and walker-14 went to routing with -265 ps and
# 546 ps of slew on unbuffered global-route wires of the best-rule-ID
# lookup, so the repair runs again, with the global-route hold margin.
export SKIP_INCREMENTAL_REPAIR = 0
# Antenna repair after an overflowing global route leaves no routes for the
# parasitics that follow (EST-0005), and the kit has no diode cell for it to
# insert. The detailed router's antenna repair stays.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# FINISH
# The flow's own drop analysis stops on the cut VSS grid of walker-11
# (PSM-0069) before the final reports are written; signoff judges the grid
# and the drop.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
