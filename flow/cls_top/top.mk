# PARTITION ABSTRACTS
# LEF and one Liberty view a corner, each written in an OpenROAD session of
# its own, from the routed partition and its extracted parasitics. A top may
# also start on the partitions' clock-tree databases (ABSTRACT_STAGE=cts)
# while they are routed, or on their placed ones (place). A partition may be
# given a stage of its own, as CI does, which places the bank alone:
# ABSTRACT_STAGE_cls_bank=place ABSTRACT_STAGE_cls_walker=synth. A
# synthesized partition is read from its netlist with ideal clocks, and its
# LEF has the outline of its floorplan with pins from the pin placer.
ABSTRACT_STAGE ?= final
abstract_stage = $(or $(ABSTRACT_STAGE_$(1)),$(ABSTRACT_STAGE))
abstract_corners = WC BC TC
abstract_files = $(foreach level,cls_bank cls_walker,$(BUILD)/abstracts/$(level).lef \
  $(foreach corner,$(abstract_corners),$(BUILD)/abstracts/$(level)_$(corner).lib))
abstract_odb = $(if $(filter final,$(call abstract_stage,$(1))),final.odb,$(if $(filter cts,$(call abstract_stage,$(1))),results/asap7/$(1)/base/4_cts.odb,placed.odb))
abstract_spef = $(if $(filter final,$(call abstract_stage,$(1))),$$(CURDIR)/$$(BUILD)/$(1)/final.spef)
abstract_tree = $(if $(filter synth,$(call abstract_stage,$(1))),ideal,$(if $(filter place,$(call abstract_stage,$(1))),session,built))
abstract_input = $(if $(filter synth,$(call abstract_stage,$(1))),ABSTRACT_NETLIST=$$(CURDIR)/$$(BUILD)/$(1)/synth.v,ABSTRACT_ODB=$$(CURDIR)/$$(BUILD)/$(1)/$(call abstract_odb,$(1)))

define abstract
$$(BUILD)/abstracts/$(3): $$(BUILD)/$(1)/$(call abstract_stage,$(1)).done flow/scripts/abstract_view.tcl
	$$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/$$(BUILD)/abstracts/$(1) \
	  NUM_CORES=$$(NUM_CORES) DONT_USE_CELLS='$$(DONT_USE)' run \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/abstract_view.tcl RUN_LOG_NAME_STEM=abstract_$(2) \
	  ABSTRACT_VIEW=$(2) $(call abstract_input,$(1)) \
	  ABSTRACT_SPEF=$(call abstract_spef,$(1)) ABSTRACT_TREE=$(call abstract_tree,$(1)) \
	  ABSTRACT_NAME=$(basename $(3)) ABSTRACT_OUTPUT=$$(CURDIR)/$$@.tmp
	mv $$@.tmp $$@
endef

# A final-stage view is written from the level's last ECO database: the
# walker has a second and a third ECO pass (the Makefile's SECOND ECO PASS
# and THIRD ECO PASS); its fourth pass is outside the build.
last_eco = $(BUILD)/$(1)_eco$(if $(filter cls_walker,$(1)),5)/eco.done
$(foreach level,cls_bank cls_walker,$(if $(filter final,$(call abstract_stage,$(level))),\
  $(eval $(BUILD)/abstracts/$(level).lef $(foreach corner,$(abstract_corners),$(BUILD)/abstracts/$(level)_$(corner).lib): \
    $(call last_eco,$(level)))))

$(foreach level,cls_bank cls_walker,\
  $(eval $(call abstract,$(level),lef,$(level).lef)) \
  $(foreach corner,$(abstract_corners),$(eval $(call abstract,$(level),$(corner),$(level)_$(corner).lib))))

.PHONY: top-abstracts
top-abstracts: $(abstract_files)

# PARTITION STUBS
$(BUILD)/cls_top/partition_stubs.v: $(cls_top_partition_sources) flow/scripts/abstract_stubs.tcl
	mkdir -p $(@D)
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/cls_walker/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/abstracts/cls_walker \
	  run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/abstract_stubs.tcl" \
	  STUB_SOURCES="$(addprefix $(CURDIR)/,$(cls_top_partition_sources))" STUB_OUTPUT=$(CURDIR)/$@.tmp
	mv $@.tmp $@

# PLATFORM OVERRIDES
# The platform sets MAKE_TRACKS after the design's settings, so the top's
# track script, which keeps every third M7 track free, is given on the
# command line.
# The top also reads a run-time copy of the technology LEF whose V6 cuts
# keep the DRC deck's 45 nm (tech_lef.sh).
top_tech_lef  = $(BUILD)/cls_top/tech_v6.lef
top_overrides = MAKE_TRACKS=$(CURDIR)/flow/cls_top/tracks.tcl CLS_BUILD=$(CURDIR)/$(BUILD) \
                TECH_LEF=$(CURDIR)/$(top_tech_lef)

$(top_tech_lef): flow/cls_top/tech_lef.sh
	mkdir -p $(@D)
	flow/cls_top/tech_lef.sh $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $@

# TOP STAGES
# The stage keys hash the top's own sources and scripts. The partitions come
# in through their stubs and abstracts, which are files of the build.
# The technology LEF is read from synthesis on, where the flow writes its
# first database.
$(BUILD)/cls_top/synth.done: $(BUILD)/cls_top/partition_stubs.v $(abstract_files) $(top_tech_lef)
# The first ECO pass times the top on the abstracts again, so it names them
# too: a top that is repaired on new partition views without being laid out
# again (make -o on its synthesis) still gets them.
$(BUILD)/cls_top_eco/eco.done: $(abstract_files)
$(BUILD)/cls_top/floorplan.done: flow/cls_top/tracks.tcl flow/cls_top/pdn.tcl \
  flow/scripts/floorplan_dont_use.tcl
$(BUILD)/cls_top/place.done: flow/scripts/top_scan_stitch.tcl flow/cls_top/regions.tcl flow/cls_top/place_skip_io.tcl \
  flow/scripts/top_channel_crossings.tcl

# PARTITION CLOCK FIGURES
# The top's tree aligns each partition's registers with its own, from the
# insertion that the partition's routed database gives (cts_repair.tcl).
# Only the figures are wanted here: the report's checks, which fail with no
# limits given, are judged in the partition's signoff step. The figures
# must have been written.
$(BUILD)/cls_bank/clock_figures.txt: $(call last_eco,cls_bank)
$(BUILD)/cls_walker/clock_figures.txt: $(call last_eco,cls_walker)
$(BUILD)/%/clock_figures.txt: scripts/clock_report.sh scripts/clock_report.tcl
	rm -f $@.tmp
	-scripts/clock_report.sh $* $(BUILD)/$*/final.odb --spef $(BUILD)/$*/final.spef --write $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

$(BUILD)/cls_top/cts.done: $(BUILD)/cls_bank/clock_figures.txt $(BUILD)/cls_walker/clock_figures.txt

# CONGESTION OF THE PLACED TOP
.PHONY: top-global-route
top-global-route: $(BUILD)/cls_top/global_route.done

$(BUILD)/cls_top/global_route.done: $(BUILD)/cls_top/place.done flow/scripts/top_congestion.tcl
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion
	touch $@

# PICTURES
# The placed layout for the documents and the congestion map for the runs.
.PHONY: top-images
top-images: $(BUILD)/cls_top/global_route.done flow/scripts/top_images.py
	klayout -zz -r flow/scripts/top_images.py \
	  -rd outlines=$(BUILD)/cls_top/results/asap7/cls_top/base/3_place_outlines.txt \
	  -rd congestion=$(BUILD)/cls_top/reports/asap7/cls_top/base/3_place_congestion.rpt \
	  -rd placed_png=doc/top_placed.png -rd congestion_png=runs/top_congestion.png


# PARTITION FEED POINTS
# Generated from the top's floorplan: the via stacks from its M9 straps onto
# each partition's M6 pins are that partition's supply sources in signoff.
.PHONY: partition-feeds
partition-feeds: $(BUILD)/cls_top/floorplan.done flow/scripts/partition_feeds.tcl
	FEEDS_ODB=$(BUILD)/cls_top/results/asap7/cls_top/base/2_floorplan.odb FEEDS_INSTANCE=u_bank0 \
	  FEEDS_OUTPUT=signoff/cls_bank.power.toml openroad -no_init -exit flow/scripts/partition_feeds.tcl
	FEEDS_ODB=$(BUILD)/cls_top/results/asap7/cls_top/base/2_floorplan.odb FEEDS_INSTANCE=u_walker \
	  FEEDS_OUTPUT=signoff/cls_walker.power.toml openroad -no_init -exit flow/scripts/partition_feeds.tcl
	FEEDS_ODB=$(BUILD)/cls_top/results/asap7/cls_top/base/2_floorplan.odb FEEDS_INSTANCE= \
	  FEEDS_OUTPUT=signoff/cls_top.power.toml openroad -no_init -exit flow/scripts/partition_feeds.tcl
