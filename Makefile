SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
PROJECT_DIR := $(CURDIR)

# REVISION
# REVISION=final builds the final revision, with the banks' stash, into
# build/final; the base revision builds into build.
REVISION    ?= base
ifeq ($(filter base final,$(REVISION)),)
$(error REVISION is base or final, not $(REVISION))
endif
BUILD       := build$(if $(filter final,$(REVISION)),/final)
export REVISION

# The walker's RTL reads neither the final revision's define nor the
# package parameters that it sets, so the final revision takes the base
# revision's walker, its ECO and their extraction through links in its
# build folder rather than building the same netlist again.
walker_revision_parts := cls_walker cls_walker_eco so_walker_routed cls_walker_eco2 so_walker_eco \
                         cls_walker_eco3 so_walker_eco2 cls_walker_eco4 so_walker_eco3 \
                         cls_walker_eco5 so_walker_eco4
ifeq ($(REVISION),final)
ifneq ($(shell grep -l -E 'CLS_FINAL|REVISION|STASH' rtl/walker/*.sv),)
$(error the walker's RTL reads the revision, so the final revision cannot take the base walker)
endif
walker_link_error := $(shell mkdir -p $(BUILD) build && for part in $(walker_revision_parts); do \
  if [ -e $(BUILD)/$$part ] && [ ! -L $(BUILD)/$$part ]; then echo $$part; continue; fi; \
  ln -sfn ../$$part $(BUILD)/$$part; done)
ifneq ($(walker_link_error),)
$(error $(BUILD)/$(walker_link_error) is a folder of its own, not a link to the base walker's)
endif
endif
NUM_CORES   ?= 4

# Thread counts of the routed runs, pinned, since the router's result
# depends on them.
bank_CORES    ?= 6
walker_CORES  ?= 8
top_CORES     ?= 8
SIGNOFF_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so the list only holds on the
# command line. DFFHQx4 has no scan twin, SLVT is kept out of sequential
# cells, and latches are never wanted.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFL* DHL* DLL* DFFHQx4* \
            *DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL

include flow/cls_bank/sources.mk
include flow/cls_walker/sources.mk
-include flow/cls_top/sources.mk
-include flow/cls_top/top.mk
include flow/images.mk

.PHONY: all
all: bank-place walker-place bank-congestion

# STAGES OF A LEVEL
# A stage key hashes the stage's own inputs and the key of the stage before,
# so a stage is redone when the content of its inputs changes. The hand-made
# copies under build/LEVEL/ are what signoff and the checks read.
define level
$(1)_orfs = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$$(CURDIR)/$$(BUILD)/$(2) \
  NUM_CORES=$$($(1)_CORES) DONT_USE_CELLS='$$(DONT_USE)' $$($(1)_overrides)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-congestion $(1)-cts $(1)-route $(1)-final
$(1)-synth: $$(BUILD)/$(2)/synth.done
$(1)-cts: $$(BUILD)/$(2)/cts.done
$(1)-route: $$(BUILD)/$(2)/route.done
$(1)-final: $$(BUILD)/$(2)/final.done
$(1)-floorplan: $$(BUILD)/$(2)/floorplan.done
$(1)-place: $$(BUILD)/$(2)/place.done
$(1)-congestion: $$(BUILD)/$(2)/congestion.done

$$(BUILD)/$(2)/synth.key: FORCE
	@scripts/stage_key.sh $$@ "=$$(DONT_USE)" $$(if $$(filter final,$$(REVISION)),$$(if $$(filter cls_walker,$(2)),,=final)) $$($(2)_sources) \
	  flow/common.mk@DESIGN flow/common.mk@CORNERS flow/common.mk@SYNTHESIS \
	  flow/$(2)/config.mk@DESIGN flow/$(2)/sources.mk

$$(BUILD)/$(2)/floorplan.key: $$(BUILD)/$(2)/synth.key FORCE
	@scripts/stage_key.sh $$@ $$< flow/$(2)/$(2).func.sdc \
	  flow/common.mk@FLOORPLAN flow/$(2)/config.mk@FLOORPLAN \
	  flow/scripts/scan_swap.tcl flow/scripts/pdn_partition.tcl flow/$(2)/macros.tcl \
	  flow/scripts/floorplan_dont_use.tcl $$($(2)_floorplan_inputs)

$$(BUILD)/$(2)/place.key: $$(BUILD)/$(2)/floorplan.key FORCE
	@scripts/stage_key.sh $$@ $$< flow/common.mk@PLACEMENT flow/$(2)/config.mk@PLACEMENT \
	  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/$(2)/pins.tcl \
	  $$(wildcard flow/$(2)/pins_spread.tcl flow/$(2)/bank_pins.txt) \
	  $$(if $$(filter final,$$(REVISION)),$$(if $$(filter cls_bank,$(2)),flow/cls_walker/bank_pins.txt))

$$(BUILD)/$(2)/synth.done: $$(BUILD)/$(2)/synth.key
	$$($(1)_orfs) do-yosys-canonicalize do-yosys do-1_synth
	ln -sf results/asap7/$(2)/base/1_2_yosys.v $$(BUILD)/$(2)/synth.v
	cp $$< $$@

# The SDC is an input of the floorplan, so its copy in the synthesis
# results is renewed here rather than by synthesis.
$$(BUILD)/$(2)/floorplan.done: $$(BUILD)/$(2)/floorplan.key $$(BUILD)/$(2)/synth.done
	cp flow/$(2)/$(2).func.sdc $$(BUILD)/$(2)/results/asap7/$(2)/base/1_2_yosys.sdc
	$$($(1)_orfs) do-1_synth do-floorplan
	cp $$< $$@

$$(BUILD)/$(2)/place.done: $$(BUILD)/$(2)/place.key $$(BUILD)/$(2)/floorplan.done
	$$($(1)_orfs) do-place
	ln -sf results/asap7/$(2)/base/3_place.odb $$(BUILD)/$(2)/placed.odb
	cp $$< $$@

$$(BUILD)/$(2)/cts.key: $$(BUILD)/$(2)/place.key FORCE
	@scripts/stage_key.sh $$@ $$< flow/common.mk@CLOCK\ TREE flow/$(2)/config.mk@CLOCK\ TREE \
	  flow/scripts/cts_sram_detach.tcl flow/scripts/cts_repair.tcl flow/scripts/ungated_balance.tcl \
	  $$(wildcard flow/$(2)/cts_repair.tcl) \
	  $$($(2)_cts_inputs)

$$(BUILD)/$(2)/route.key: $$(BUILD)/$(2)/cts.key FORCE
	@scripts/stage_key.sh $$@ $$< flow/common.mk@ROUTING flow/$(2)/config.mk@ROUTING $$($(2)_route_inputs)

$$(BUILD)/$(2)/final.key: $$(BUILD)/$(2)/route.key FORCE
	@scripts/stage_key.sh $$@ $$< flow/common.mk@FINISH flow/$(2)/config.mk@FINISH

$$(BUILD)/$(2)/cts.done: $$(BUILD)/$(2)/cts.key $$(BUILD)/$(2)/place.done
	$$($(1)_orfs) do-cts
	cp $$< $$@

$$(BUILD)/$(2)/route.done: $$(BUILD)/$(2)/route.key $$(BUILD)/$(2)/cts.done
	$$($(1)_orfs) do-route
	cp $$< $$@

$$(BUILD)/$(2)/final.done: $$(BUILD)/$(2)/final.key $$(BUILD)/$(2)/route.done
	$$($(1)_orfs) do-finish do-gds
	ln -sf results/asap7/$(2)/base/6_final.odb $$(BUILD)/$(2)/final.odb
	ln -sf results/asap7/$(2)/base/6_final.gds $$(BUILD)/$(2)/final.gds
	ln -sf results/asap7/$(2)/base/6_final.spef $$(BUILD)/$(2)/final.spef
	cp $$< $$@

$$(BUILD)/$(2)/congestion.key: $$(BUILD)/$(2)/place.key FORCE
	@scripts/stage_key.sh $$@ $$< flow/scripts/place_congestion.tcl

$$(BUILD)/$(2)/congestion.done: $$(BUILD)/$(2)/congestion.key $$(BUILD)/$(2)/place.done
	$$($(1)_orfs) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/place_congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion
	cp $$< $$@
endef

# Scripts that a level's floorplan, tree and routing settings name, beyond
# the shared ones.
cls_walker_floorplan_inputs = flow/scripts/pdn_escape.tcl flow/cls_walker/layer_rc.tcl
cls_top_cts_inputs      = flow/scripts/port_skew.tcl flow/cls_top/clock_pins.tcl
cls_bank_cts_inputs     = flow/scripts/port_skew.tcl
cls_walker_cts_inputs   = flow/scripts/port_skew.tcl
cls_bank_route_inputs   = flow/scripts/grt_hold_margin.tcl
cls_walker_route_inputs = flow/scripts/grt_allow_congestion.tcl flow/scripts/grt_hold_margin.tcl \
                          flow/cls_walker/grt_pre.tcl
cls_top_route_inputs    = flow/scripts/grt_allow_congestion.tcl flow/scripts/grt_hold_margin.tcl \
                          flow/cls_top/route_tracks.tcl

$(eval $(call level,bank,cls_bank))
$(eval $(call level,walker,cls_walker))
$(if $(wildcard flow/cls_top/config.mk),$(eval $(call level,top,cls_top)))

.PHONY: FORCE
FORCE:

# SIGNOFF
# signoff rebuilds every level to GDS, then runs signoff at each level and
# the project's own checks; it fails while any of them fails. Each part
# records its verdict and the make goes on, so that one failing part does not
# hide the others. A partition's part starts once its timing ECO has run on
# the routed database, and its checks read the ECO's database and
# parasitics; the top's part waits for the partitions' runs, which its
# levels check reads.
.PHONY: signoff signoff-bank signoff-walker signoff-top handoff
step = scripts/signoff_step.sh
# The final revision's parts sign off its own configurations and record
# their verdicts under names of their own.
revision_suffix = $(if $(filter final,$(REVISION)),_final)

# make signoff takes the base revision and then the final one.
signoff: signoff-bank signoff-walker signoff-top
ifeq ($(REVISION),base)
	$(MAKE) --no-print-directory REVISION=final signoff-bank signoff-walker signoff-top
endif
	scripts/signoff_summary.sh

signoff-bank: bank-eco
	$(step) signoff_cls_bank$(revision_suffix) signoff run signoff/cls_bank$(revision_suffix).toml -j $(SIGNOFF_CORES)
	$(step) check_layout_cls_bank$(revision_suffix) scripts/check_layout.sh cls_bank $(BUILD)/cls_bank/final.odb
	$(step) scan_flush_cls_bank$(revision_suffix) scripts/scan_flush.sh cls_bank $(BUILD)/cls_bank/final.odb
	$(step) clock_report_cls_bank$(revision_suffix) scripts/clock_report.sh cls_bank $(BUILD)/cls_bank/final.odb \
	  --spef $(BUILD)/cls_bank/final.spef \
	  --skew WC:41.65 --skew BC:41.65 --write $(BUILD)/cls_bank/clock_figures.txt

signoff-walker: walker-eco5
	$(step) signoff_cls_walker$(revision_suffix) signoff run signoff/cls_walker$(revision_suffix).toml -j $(SIGNOFF_CORES)
	$(step) check_layout_cls_walker$(revision_suffix) scripts/check_layout.sh cls_walker $(BUILD)/cls_walker/final.odb
	$(step) scan_flush_cls_walker$(revision_suffix) scripts/scan_flush.sh cls_walker $(BUILD)/cls_walker/final.odb
	$(step) clock_report_cls_walker$(revision_suffix) scripts/clock_report.sh cls_walker $(BUILD)/cls_walker/final.odb \
	  --spef $(BUILD)/cls_walker/final.spef \
	  --skew WC:41.65 --skew BC:41.65 --write $(BUILD)/cls_walker/clock_figures.txt

signoff-top: top-eco2 signoff-bank signoff-walker
	$(step) signoff_cls_top$(revision_suffix) signoff run signoff/cls_top$(revision_suffix).toml -j $(top_CORES)
	$(step) check_layout_cls_top$(revision_suffix) scripts/check_layout.sh cls_top $(BUILD)/cls_top/final.odb
	$(step) scan_flush_cls_top$(revision_suffix) scripts/scan_flush.sh cls_top $(BUILD)/cls_top/final.odb
	$(step) clock_report_cls_top$(revision_suffix) scripts/clock_report.sh cls_top $(BUILD)/cls_top/final.odb \
	  --spef $(BUILD)/cls_top/final.spef --skew WC:41.65 --skew BC:41.65 \
	  --partition cls_bank=$(BUILD)/cls_bank/clock_figures.txt \
	  --partition cls_walker=$(BUILD)/cls_walker/clock_figures.txt --hierarchy-skew WC:41.65
	$(step) flat_timing$(revision_suffix) env FLAT_BUILD=$(BUILD) scripts/flat_timing.sh
	$(step) ir_sum$(revision_suffix) scripts/ir_sum.sh build/signoff/cls_top$(revision_suffix) \
	  build/signoff/cls_bank$(revision_suffix) build/signoff/cls_walker$(revision_suffix)

# HAND-OFF
# The views a chip team takes, for each level: GDS, LEF, Liberty at SS and
# FF, netlist, SPEF, and SDC by mode, under HANDOFF_DIR/LEVEL/ with a
# MANIFEST. Every view comes from the level's final database, the ECO's
# where the level has one. The target builds no level: the levels and their
# ECOs are run first, and a missing database stops it.
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_LEVELS ?= cls_bank cls_walker cls_top
HANDOFF_CORES  ?= 3

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST)

# One OpenROAD session with a level's flow settings: level, corner (SS or
# FF), script, log. The top reads its partitions' hand-off views of the
# session's corner in place of the abstracts that its configuration names.
handoff_session = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(HANDOFF_DIR))/work/$(1) \
  NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(filter cls_top,$(1)),$(top_overrides) \
    ADDITIONAL_LIBS="$(foreach level,cls_bank cls_walker,$(abspath $(HANDOFF_DIR))/$(level)/$(level)_$(2).lib)") \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(3) RUN_LOG_NAME_STEM=$(4)

define handoff
$$(HANDOFF_DIR)/$(1)/MANIFEST: $$(BUILD)/$(1)/final.odb $$(BUILD)/$(1)/final.gds \
  flow/$(1)/$(1).func.sdc flow/$(1)/$(1).shift.sdc flow/scripts/abstract_view.tcl \
  flow/scripts/handoff_layout.tcl flow/scripts/handoff_sdc.tcl scripts/handoff_inputs.sh \
  scripts/handoff_liberty.py scripts/handoff_manifest.sh $(foreach level,$(2),$$(HANDOFF_DIR)/$(level)/MANIFEST)
	scripts/handoff_inputs.sh $(1) $$(BUILD) $(2)
	rm -rf $$(@D) $$(HANDOFF_DIR)/work/$(1)
	mkdir -p $$(@D)
	cp $$(BUILD)/$(1)/final.gds $$(@D)/$(1).gds

	$$(call handoff_session,$(1),SS,handoff_layout.tcl,layout) HANDOFF_ODB=$$(abspath $$(BUILD)/$(1)/final.odb) \
	  HANDOFF_NETLIST=$$(abspath $$(@D))/$(1).v HANDOFF_SPEF=$$(abspath $$(@D))/$(1).spef
	$$(call handoff_session,$(1),SS,abstract_view.tcl,lef) ABSTRACT_VIEW=lef \
	  ABSTRACT_ODB=$$(abspath $$(BUILD)/$(1)/final.odb) ABSTRACT_OUTPUT=$$(abspath $$(@D))/$(1).lef

	$$(call handoff_session,$(1),SS,abstract_view.tcl,liberty_SS) ABSTRACT_VIEW=WC ABSTRACT_NAME=$(1)_SS \
	  ABSTRACT_ODB=$$(abspath $$(BUILD)/$(1)/final.odb) ABSTRACT_SPEF=$$(abspath $$(@D))/$(1).spef \
	  ABSTRACT_TREE=built ABSTRACT_OUTPUT=$$(abspath $$(@D))/$(1)_SS.lib
	$$(call handoff_session,$(1),FF,abstract_view.tcl,liberty_FF) ABSTRACT_VIEW=BC ABSTRACT_NAME=$(1)_FF \
	  ABSTRACT_ODB=$$(abspath $$(BUILD)/$(1)/final.odb) ABSTRACT_SPEF=$$(abspath $$(@D))/$(1).spef \
	  ABSTRACT_TREE=built ABSTRACT_OUTPUT=$$(abspath $$(@D))/$(1)_FF.lib
	scripts/handoff_liberty.py $$(@D)/$(1)_SS.lib $$(@D)/$(1)_FF.lib

	for mode in func shift; do \
	  $$(call handoff_session,$(1),SS,handoff_sdc.tcl,sdc_$$$$mode) HANDOFF_ODB=$$(abspath $$(BUILD)/$(1)/final.odb) \
	    HANDOFF_SPEF=$$(abspath $$(@D))/$(1).spef HANDOFF_MODE_SDC=$$(CURDIR)/flow/$(1)/$(1).$$$$mode.sdc \
	    HANDOFF_SDC=$$(abspath $$(@D))/$(1).$$$$mode.sdc; \
	done

	scripts/handoff_manifest.sh $(1) $$(BUILD) $$(HANDOFF_DIR)
endef

$(eval $(call handoff,cls_bank))
$(eval $(call handoff,cls_walker))
$(eval $(call handoff,cls_top,cls_bank cls_walker))

# BANK PIN TABLE
# The walker's bank-facing pins follow the placed bank's pins. The table is
# committed and is written again only by hand, after the bank's pins move.
.PHONY: bank-pin-table
bank-pin-table: $(BUILD)/cls_bank/place.done
	PINS_ODB=$(BUILD)/cls_bank/placed.odb PINS_OUTPUT=flow/cls_walker/bank_pins.txt \
	  openroad -no_init -exit scripts/bank_pin_table.tcl

# CHECKS
.PHONY: xcheck scan-flush bench-check-faults
xcheck:
	scripts/xcheck.sh
	scripts/xcheck_fault.sh

# The top testbench's staging refusal, flow-rate bound and retirement time
# limit, each run on a planted RTL fault.
bench-check-faults:
	scripts/bench_check_faults.sh

# A level's chains are flushed on its placed database, or on another given
# as ODB (for example build/cls_bank/final.odb).
LEVEL ?= cls_bank
ODB   ?= $(BUILD)/$(LEVEL)/placed.odb
scan-flush:
	scripts/scan_flush.sh $(LEVEL) $(ODB)

# Layout targets that signoff does not measure, on a level's final database.
.PHONY: check-layout clock-report
check-layout:
	scripts/check_layout.sh $(LEVEL) $(BUILD)/$(LEVEL)/final.odb

clock-report:
	scripts/clock_report.sh $(LEVEL) $(BUILD)/$(LEVEL)/final.odb

.PHONY: check-floorplan check-faults ci ci-flow ci-bench
check-floorplan: bank-place walker-place
	scripts/check_floorplan.sh cls_bank
	scripts/check_floorplan.sh cls_walker

check-faults: bank-place
	scripts/check_floorplan_faults.sh cls_bank
	scripts/ci_place_checks_faults.sh
	scripts/ir_sum_fault.sh

ci:
	scripts/ci.sh

ci-bench:
	scripts/ci_bench.sh

ci-flow:
	scripts/ci_flow.sh

.PHONY: clean
clean:
	rm -rf $(BUILD)/cls_bank $(BUILD)/cls_walker

# TIMING ECO
# A routed level is repaired on the parasitics that signoff extracts from
# it, and the changed nets lose their wires before the router runs again.
# walker-19's ECO routed every net again on its guides (ECO_REROUTE_ALL) and
# stood at 11,987 violations after eight rounds, where walker-18's, which
# rerouted the changed nets among the kept wires, had stood at 1,000: the
# walker reroutes the changed nets only, as the bank. The bank's setup margin is
# 10 ps: bank-17's ECO read its cfg_op[0] input path as met at a margin of
# 5, and signoff read it 0.8 ps short. The partitions keep 8 ps of hold,
# since hold inside a block can read 4 to 6 ps worse in flat timing across
# the hierarchy than in the block alone.
# The walker's ECO routes for 30 rounds and may leave four router
# violations, at the lower corner of port 1's descriptor SRAM, where
# walker-17 to walker-19 held them; its signoff run then reports them.
# The partitions' ECOs also take delay buffers out ahead of the ungated
# register tree while its registers lie more than 15 ps after the mean
# (bank-18: ungated leaf nets 27 to 45 ps late, and its late port
# registers with them), split clock nets whose pins read over 62 ps at SS
# (clock_slew.tcl; signoff's limit is 60 ps at TT), move port registers
# more than 30 ps late to earlier leaf nets (port_late.tcl), and repair
# slew to 10% under the limit.
# The ECO's database and GDS then take the place of the routed ones as the
# level's final views.
bank_eco_settings   = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=8 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
                      ECO_REPAIR_DESIGN=1 ECO_PORT_SKEW=1 ECO_UNGATED_BALANCE=1 \
                      ECO_CLOCK_SLEW_LIMIT=62 ECO_PORT_LATE=30 ECO_SLEW_MARGIN=10
# The final bank's one late staging register sits behind delay buffers ahead
# of its clock gate (port_late.tcl, ECO_PORT_LATE_BYPASS).
ifeq ($(REVISION),final)
bank_eco_settings  += ECO_PORT_LATE_BYPASS=1
endif
walker_eco_settings = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
                      ECO_REPAIR_DESIGN=1 ECO_PORT_SKEW=1 ECO_PORT_LATE_BYPASS=1 \
                      ECO_UNGATED_BALANCE=1 ECO_CLOCK_SLEW_LIMIT=62 ECO_PORT_LATE=30 ECO_SLEW_MARGIN=10 \
                      ECO_FRESH_ROUTE=1 ECO_CLOCK_EDGE_KEEPOUT=5
top_eco_settings    = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=4 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
                      ECO_REPAIR_DESIGN=1 ECO_PORT_SKEW=1 ECO_PORT_LATE=30 ECO_SLEW_MARGIN=10 ECO_PARTITION_ALIGN=1 \
                      ECO_HOLD_TRIM=1 ECO_ROUTE_ROUNDS=12

# An ECO that routes its nets again among the kept wires writes 6_1_fill.odb
# itself; one with ECO_FRESH_ROUTE = 1 writes its repaired placement without
# wires as 4_cts.odb, and the flow's route and final stages run from it,
# the global route's repair too. walker-21 left that repair out, since the
# ECO had just repaired on the extracted parasitics: its new global route
# took other paths, one net of eight loads came out at 36 fF against 19
# fF in walker-20, and the routed walker read -196.7 ps at SS in the
# flow's own final report.
# (level, pass: eco or eco2)
define eco_final
test -f $($(1)_$(2)_results)/6_1_fill.odb
	cp $($(1)_$(2)_results)/6_1_fill.sdc $($(1)_$(2)_results)/6_final.sdc
	$($(1)_$(2)_orfs) do-6_report do-gds
endef
define eco_fresh_route
test -f $($(1)_$(2)_results)/4_cts.odb
	rm -f $($(1)_$(2)_results)/5_*.odb $($(1)_$(2)_results)/6_*.odb
	$($(1)_$(2)_orfs) do-route
	$($(1)_$(2)_orfs) do-finish do-gds
endef

# The flow's command for an ECO pass of a level: the level, the pass's
# folder, its settings, the database it starts from, the router report
# whose nets are routed again, and the folder of the extraction that it
# repairs on.
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2) \
  NUM_CORES=$(3) DONT_USE_CELLS='$(DONT_USE)' $(4) \
  ECO_ODB=$(CURDIR)/$(5) \
  ECO_ROUTE_DRC=$(CURDIR)/$(6) \
  ECO_SPEF="WC $(CURDIR)/$(7)/SS.spef BC $(CURDIR)/$(7)/FF.spef"

# The level's final views point at a pass's results (level, the pass's
# folder as seen from the level's folder), and a pass's ECO script runs up
# to six times while its router leaves a retry mark (ORFS command, the
# pass's objects folder).
define link_final_views
ln -sfn $(2)/results/asap7/$(1)/base/6_final.odb $(BUILD)/$(1)/final.odb
	ln -sfn $(2)/results/asap7/$(1)/base/6_final.gds $(BUILD)/$(1)/final.gds
	ln -sfn $(2)/results/asap7/$(1)/base/6_final.spef $(BUILD)/$(1)/final.spef
endef
define eco_attempts
for attempt in 1 2 3 4 5 6; do \
	  rm -f $(2)/eco_retry; \
	  if $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(or $(3),eco_timing.tcl) RUN_LOG_NAME_STEM=6_eco; then break; fi; \
	  test -f $(2)/eco_retry; \
	done
endef

define eco
$(1)_eco_home    = $$(BUILD)/$(2)_eco
$(1)_eco_results = $$($(1)_eco_home)/results/asap7/$(2)/base
$(1)_eco_objects = $$($(1)_eco_home)/objects/asap7/$(2)/base
$(1)_eco_spef    = $$(BUILD)/so_$(1)_routed/parasitics
$(1)_eco_orfs    = $$(call eco_orfs,$(2),$$($(1)_eco_home),$$($(1)_CORES),$$($(1)_eco_settings) $$($(1)_overrides),$$(BUILD)/$(2)/results/asap7/$(2)/base/6_final.odb,$$(BUILD)/$(2)/reports/asap7/$(2)/base/5_route_drc.rpt,$$($(1)_eco_spef))

.PHONY: $(1)-eco
$(1)-eco: $$($(1)_eco_home)/eco.done

$$($(1)_eco_home)/eco.key: $$(BUILD)/$(2)/final.key FORCE
	@scripts/stage_key.sh $$@ $$< flow/scripts/eco_timing.tcl flow/scripts/hold_trim.tcl flow/scripts/port_skew.tcl \
	  flow/scripts/port_late.tcl flow/scripts/clock_slew.tcl flow/scripts/ungated_balance.tcl flow/scripts/gate_late.tcl \
	  $$(wildcard flow/$(2)/partition_align.tcl flow/$(2)/clock_pins.tcl) \
	  "=$$(DONT_USE)" "=$$($(1)_eco_settings)"

# Signoff extracts the routed level first, so the level's final views point
# at the routed database until the ECO has passed. The script writes
# 6_1_fill.odb only once placement and routing are clean. An attempt whose
# router stops on a pin without an access point leaves a retry mark, and
# the next attempt routes that pin's net again too, with every net of the
# cells within 2 um of the pin's cell; six attempts at most.
$$($(1)_eco_home)/eco.done: $$($(1)_eco_home)/eco.key $$(BUILD)/$(2)/final.done
	$$(call link_final_views,$(2),.)
	signoff run signoff/$(2)$$(revision_suffix).toml --only parasitics -j $$($(1)_CORES) --out $$(BUILD)/so_$(1)_routed
	rm -f $$($(1)_eco_results)/6_1_fill.odb $$($(1)_eco_results)/4_cts.odb $$($(1)_eco_objects)/eco_access_nets.txt \
	  $$($(1)_eco_objects)/eco_access_cells.txt
	$$(call eco_attempts,$$($(1)_eco_orfs),$$($(1)_eco_objects))
	$$(if $$(filter ECO_FRESH_ROUTE=1,$$($(1)_eco_settings)),$$(call eco_fresh_route,$(1),eco),$$(call eco_final,$(1),eco))
	$$(call link_final_views,$(2),../$(2)_eco)
	cp $$< $$@
endef

$(eval $(call eco,bank,cls_bank))
$(eval $(call eco,walker,cls_walker))

# SECOND ECO PASS
# A level's second ECO pass repairs on the extraction of its first pass's
# route, and routes only the changed nets again. The walker's first ECO
# routes every net again from a new global route, which
# takes other paths than the route that the ECO repaired on, so the walker
# is repaired once more on the extraction of that route (so_walker_eco),
# and this time only the changed nets lose their wires and are routed again
# among the kept ones (walker-22: the first pass ended with routed
# violations on the new route's paths). Its database and GDS then become
# the walker's final views. A second pass repairs setup by sizing alone
# (ECO_SETUP_SIZING_ONLY), so that no net goes without its extraction.
# The walker's second pass keeps 10 ps of setup margin, and it too routes
# every net again through the flow's own route stages from a new global
# route, whose repair keeps 20 ps of setup margin on the global route's
# estimate (SETUP_SLACK_MARGIN; walker-22's route read -76.3 ps where its
# global route had read -5.2). Routed among the kept wires, the walker does
# not converge: walker-24's pass routed 7,765 nets again on their guides
# (ECO_REROUTE_NEAR, the nets of every cell in a changed cell's row within
# 2 um of it, against pins without an access point) and its router went
# from 98,892 violations to 11,452 in six rounds of about seven minutes,
# where the flow's own route of walker-22 had stood at 2,131 after four;
# walker-19's ECO had stalled so too.
# The walker's second pass also swaps each clock gate whose enable has less
# than 25 ps of setup slack with the buffer below it (ECO_GATE_LATE,
# gate_late.tcl): 24 of walker-27's 35 misses after its first pass were
# clock gate enables, the gates clocked 60 to 160 ps ahead of their
# registers.
walker_eco2_settings = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=8 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
                       ECO_REPAIR_DESIGN=1 ECO_PORT_SKEW=1 ECO_PORT_LATE=30 ECO_PORT_LATE_BYPASS=1 \
                       ECO_CLOCK_SLEW_LIMIT=62 ECO_SLEW_MARGIN=10 ECO_SETUP_SIZING_ONLY=1 \
                       ECO_FRESH_ROUTE=1 SETUP_SLACK_MARGIN=20 \
                       ECO_GATE_LATE=25 ECO_GATE_LATE_CELL=ICGx4_ASAP7_75t_R \
                       ECO_GATE_LATE_SINKS=24 ECO_GATE_ENABLE_SLEW=80 ECO_GATE_ENABLE_BUFFER=BUFx4f_ASAP7_75t_SL

# A later ECO pass of a level (level, design, pass, the pass before it, the
# scripts of its key, and its ECO script if not eco_timing.tcl): it starts
# from the earlier pass's database and repairs on signoff's extraction of
# it (so_LEVEL_EARLIER).
define eco_next
$(1)_$(3)_home    = $$(BUILD)/$(2)_$(3)
$(1)_$(3)_results = $$($(1)_$(3)_home)/results/asap7/$(2)/base
$(1)_$(3)_objects = $$($(1)_$(3)_home)/objects/asap7/$(2)/base
$(1)_$(3)_spef    = $$(BUILD)/so_$(1)_$(4)/parasitics
$(1)_$(3)_orfs    = $$(call eco_orfs,$(2),$$($(1)_$(3)_home),$$($(1)_CORES),$$($(1)_$(3)_settings) $$($(1)_overrides),$$($(1)_$(4)_results)/6_final.odb,$$($(1)_$(4)_home)/reports/asap7/$(2)/base/$$(if $$(filter ECO_FRESH_ROUTE=1,$$($(1)_$(4)_settings)),5_route_drc.rpt,6_eco_drc.rpt),$$($(1)_$(3)_spef))

.PHONY: $(1)-$(3)
$(1)-$(3): $$($(1)_$(3)_home)/eco.done

$$($(1)_$(3)_home)/eco.key: $$($(1)_$(4)_home)/eco.key FORCE
	@scripts/stage_key.sh $$@ $$< $(5) "=$$(DONT_USE)" "=$$($(1)_$(3)_settings)"

$$($(1)_$(3)_home)/eco.done: $$($(1)_$(3)_home)/eco.key $$($(1)_$(4)_home)/eco.done
	$$(call link_final_views,$(2),../$(2)_$(4))
	signoff run signoff/$(2)$$(revision_suffix).toml --only parasitics -j $$($(1)_CORES) --out $$(BUILD)/so_$(1)_$(4)
	rm -f $$($(1)_$(3)_results)/6_1_fill.odb $$($(1)_$(3)_results)/4_cts.odb $$($(1)_$(3)_objects)/eco_access_nets.txt \
	  $$($(1)_$(3)_objects)/eco_access_cells.txt
	$$(call eco_attempts,$$($(1)_$(3)_orfs),$$($(1)_$(3)_objects),$(6))
	$$(if $$(filter ECO_FRESH_ROUTE=1,$$($(1)_$(3)_settings)),$$(call eco_fresh_route,$(1),$(3)),$$(call eco_final,$(1),$(3)))
	$$(call link_final_views,$(2),../$(2)_$(3))
	cp $$< $$@
endef
eco2_key_scripts = flow/scripts/eco_timing.tcl flow/scripts/hold_trim.tcl flow/scripts/port_skew.tcl \
  flow/scripts/port_late.tcl flow/scripts/clock_slew.tcl flow/scripts/ungated_balance.tcl flow/scripts/gate_late.tcl

$(eval $(call eco_next,walker,cls_walker,eco2,eco,$(eco2_key_scripts)))

# THIRD ECO PASS
# The walker's third pass repairs on signoff's extraction of its second
# pass's route (so_walker_eco2): walker-28's second pass read -44.3 ps at
# SS in signoff on 6 endpoints and 89 clock pins over 60 ps at TT, 85 of
# them under seven clock gates that the pass had moved down to drive their
# registers directly. It splits clock nets whose pins read over 62 ps at
# SS, which copies a clock gate as it copies a buffer, repairs slew,
# repairs setup by sizing alone with 5 ps of margin, and hold with 4 ps.
# It moves no port register and no clock gate, since walker-28's port skew
# (40.6 ps of 41.65) and hold (+1.2 ps at FF) meet. Like the second pass
# it routes every net again from a new global route, whose repair keeps
# 20 ps of setup margin: walker-29's first start routed its 1,553 changed
# and nearby nets among the kept wires, and the router stood at 6,354
# violations after seven rounds of about eight minutes (74,583 after the
# first), where walker-28's fresh route had stood at 870 after four.
walker_eco3_settings = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=4 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
                       ECO_REPAIR_DESIGN=1 ECO_CLOCK_SLEW_LIMIT=62 ECO_SLEW_MARGIN=10 \
                       ECO_SETUP_SIZING_ONLY=1 ECO_FRESH_ROUTE=1 SETUP_SLACK_MARGIN=20


$(eval $(call eco_next,walker,cls_walker,eco3,eco2,flow/scripts/eco_timing.tcl flow/scripts/hold_trim.tcl flow/scripts/clock_slew.tcl))

# FOURTH ECO PASS
# The walker's fourth pass swaps the Vt of the cells listed in
# flow/cls_walker/eco_vt.list and nothing else (flow/scripts/eco_vt.tcl),
# on signoff's extraction of the third pass (so_walker_eco3): no cell
# moves and no wire changes. Each routed pass routes every net of the
# walker again and its timing moves with that route (walker-29's third
# pass read -45.6 ps after its global route's repair, where its session
# had left +5.1 ps); a Vt swap keeps the extraction true. The swaps are
# made by odb's swapMaster: the resizer's own swap took the wires of the
# swapped cells' 20 nets in walker-29's first trial.
walker_eco4_settings = ECO_VT_LIST=cls_walker/eco_vt.list
$(eval $(call eco_next,walker,cls_walker,eco4,eco3,flow/scripts/eco_vt.tcl flow/cls_walker/eco_vt.list,eco_vt.tcl))

# FIFTH ECO PASS
# The walker's fifth pass makes the moves listed in
# flow/cls_walker/eco_moves.list (flow/scripts/eco_moves.tcl), on
# signoff's extraction of the fourth pass (so_walker_eco4), repairs hold
# to 3 ps with delay cells, and routes only the nets whose pins changed,
# among the kept wires. It splits no clock net: walker-30's first starts
# split those over 68 ps at SS, among them g_slot[24]'s best gate (78.8 ps
# at SS, 58.8 at TT), whose copy's enable then missed setup by 38.6 ps in
# signoff; the one clock pin over 60 ps at TT moves to its gate's other
# leaf net instead.
walker_eco5_settings = ECO_MOVES_LIST=cls_walker/eco_moves.list ECO_HOLD_MARGIN=3
$(eval $(call eco_next,walker,cls_walker,eco5,eco4,flow/scripts/eco_moves.tcl flow/scripts/clock_slew.tcl flow/cls_walker/eco_moves.list,eco_moves.tcl))

# The top's ECO routes stop after 12 rounds, and a pass that ends with
# violations then routes those nets and their cells' nets again: top-26's
# first pass stood at one violation from its fourth round on, of the 64
# that the script allows by default.
# The top's first ECO also moves port registers more than 30 ps late at
# SS to earlier leaf nets (port_late.tcl): top-27f's signoff read one result
# slice register 41.7 ps after the mean at FF, against 41.65.
# The top's first ECO moves its port registers' clocks and aligns its
# partitions, and repairs setup and hold on clock nets that have no
# extraction yet: the flow's own extraction after top-25f's ECO read -23.4
# ps of hold at FF into the key slice, as signoff then did, where the
# repair had left +4.0. Its second pass repairs on the extraction of the
# first, with the clock passes left out.
$(if $(wildcard flow/cls_top/config.mk),$(eval $(call eco,top,cls_top)))

# The top's second pass keeps 12 ps of setup margin: top-29f's pass read
# +5.4 ps at res_tag[18] on signoff's extraction of its first pass, under
# its 5 ps margin, so left it, and signoff then read -2.3 ps there on 4
# result outputs after the changed nets' new route.
top_eco2_settings = ECO_SETUP_MARGIN=12 ECO_HOLD_MARGIN=4 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
                    ECO_REPAIR_DESIGN=1 ECO_SLEW_MARGIN=10 ECO_HOLD_TRIM=1 ECO_SETUP_SIZING_ONLY=1 \
                    ECO_ROUTE_ROUNDS=12
$(if $(wildcard flow/cls_top/config.mk),$(eval $(call eco_next,top,cls_top,eco2,eco,$(eco2_key_scripts))))
