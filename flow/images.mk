# LAYOUT PICTURES
# make images LEVEL=cls_bank draws doc/cls_bank_layout.png from the level's
# placed database: its blocks, the placement density and the congestion of
# a global route made with the level's own congestion settings. Another
# placed database of the level can be given as ODB (its SDC must lie beside
# it), and IMAGES_RUN names the run in the picture's title.
LEVEL        ?= cls_bank
ODB          ?= $(BUILD)/$(LEVEL)/placed.odb
IMAGES_CORES ?= 2
IMAGES_BIN   ?= 2.7
IMAGES_RUN   ?=
IMAGES_PNG   ?= doc/$(LEVEL)_layout.png

images_home   = $(BUILD)/images/$(LEVEL)
images_base   = $(images_home)/results/asap7/$(LEVEL)/base
images_route  = flow/scripts/$(if $(filter cls_top,$(LEVEL)),top,place)_congestion.tcl
images_odb    = $(realpath $(ODB))
images_input  = $(if $(filter command line environment,$(origin ODB)),$(ODB),$(BUILD)/$(LEVEL)/place.done)
images_title  = $(LEVEL)$(if $(IMAGES_RUN), $(IMAGES_RUN)), placed database

.PHONY: images
images: $(IMAGES_PNG)

# The route runs in a folder of its own, so that its report and guides
# never replace those of the level's congestion stage. It is run again on
# every call, since the database may be another one than last time.
$(images_home)/images.txt: $(images_input) FORCE
	test -f "$(images_odb)"
	mkdir -p $(images_base)
	ln -sf $(images_odb) $(images_base)/3_place.odb
	ln -sf $(basename $(images_odb)).sdc $(images_base)/3_place.sdc
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(abspath $(images_home)) \
	  NUM_CORES=$(IMAGES_CORES) DONT_USE_CELLS='$(DONT_USE)' $(if $(filter cls_top,$(LEVEL)),$(top_overrides)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/level_images.tcl RUN_LOG_NAME_STEM=images \
	  IMAGES_ROUTE_SCRIPT=$(CURDIR)/$(images_route) IMAGES_BIN=$(IMAGES_BIN) IMAGES_DATA=$(abspath $@.tmp)
	mv $@.tmp $@

$(IMAGES_PNG): $(images_home)/images.txt flow/scripts/level_images.py
	python3 flow/scripts/level_images.py $< $@ --title "$(images_title)"
