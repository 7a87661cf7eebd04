#==============================================================================
# Makefile : cpich_meas implementation flow
#==============================================================================

include tools/tools.mk

DESIGN    := cpich_meas
BUILD_DIR ?= build/$(DESIGN)
RTL_DIR   ?= rtl
export BUILD_DIR

# RTL in the order of design.json, else the packages first and the rest by name
ifndef RTL_FILES
RTL_FILES := $(shell python3 flow/rtl_files.py $(RTL_DIR))
endif

STAMPS := $(BUILD_DIR)/stamps
SETUP  := flow/setup.tcl flow/settings.tcl
SDC    := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

.PHONY: all synth floorplan place check clean FORCE
all: place

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
# A stage's stamp holds the sums of its inputs and its command line. It is
# rewritten only when one of them changes, so a stage is redone for new
# content and never for a new date alone.
define write_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(RTL_FILES) $(SETUP) $(SDC) $(SYNTH_TOOL_FILES),$(SYNTH_RUN) $(RTL_FILES))

$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call write_stamp,$< $(SETUP) $(SDC) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/image.tcl $(PNR_TOOL_FILES),$(PNR_RUN))

$(STAMPS)/place: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call write_stamp,$(BUILD_DIR)/2_floorplan.def $(SETUP) $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/image.tcl $(PNR_TOOL_FILES),$(PNR_RUN))

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(SYNTH_RUN) $(BUILD_DIR) $(RTL_FILES) 2>&1 | tee $(BUILD_DIR)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_DEF=$(BUILD_DIR)/2_floorplan.def STAGE_IMAGE=$(BUILD_DIR)/2_floorplan.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/2_floorplan_image.log 2>&1

place: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/3_place.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_DEF=$(BUILD_DIR)/3_place.def STAGE_IMAGE=$(BUILD_DIR)/3_place.png \
	    CONGESTION_IMAGE=$(BUILD_DIR)/3_place_congestion.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/3_place_image.log 2>&1

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
check: $(BUILD_DIR)/3_place.odb
	python3 flow/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.def \
	    --placed $(BUILD_DIR)/3_place.def --settings flow/settings.tcl flow/setup.tcl

clean:
	rm -rf $(BUILD_DIR)

SHELL := /bin/bash
