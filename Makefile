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

# Bench, model and the project's own checks
include tools/checks.mk

STAMPS := $(BUILD_DIR)/stamps
SETUP  := flow/setup.tcl flow/settings.tcl
SDC    := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

# KLayout's Python module streams the GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all synth floorplan place cts route gds views check check-route equivalence \
        early signoff ci-flow ci check-clocks model-test cases-check signoff-function clean FORCE
all: gds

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

$(STAMPS)/cts: $(BUILD_DIR)/3_place.odb FORCE
	$(call write_stamp,$(BUILD_DIR)/3_place.def $(SETUP) $(SDC) flow/cts.tcl flow/clock_report.tcl $(PNR_TOOL_FILES),$(PNR_RUN))

$(STAMPS)/route: $(BUILD_DIR)/4_cts.odb FORCE
	$(call write_stamp,$(BUILD_DIR)/4_cts.def $(SETUP) $(SDC) flow/route.tcl flow/clock_report.tcl $(PNR_TOOL_FILES),$(PNR_RUN))

# A stage's wall time goes to stage_times.txt, and its log to the build folder.
timed = mkdir -p $(BUILD_DIR); start=$$(date +%s); \
	$(2) 2>&1 | tee $(BUILD_DIR)/$(3); status=$${PIPESTATUS[0]}; \
	printf '%-12s %6d s  exit %d\n' $(1) $$(( $$(date +%s) - start )) $$status >> $(BUILD_DIR)/stage_times.txt; \
	test $$status -eq 0

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call timed,synth,$(SYNTH_RUN) $(BUILD_DIR) $(RTL_FILES),1_synth.log)

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call timed,floorplan,$(PNR_RUN) flow/floorplan.tcl,2_floorplan.log)
	STAGE_DEF=$(BUILD_DIR)/2_floorplan.def STAGE_IMAGE=$(BUILD_DIR)/2_floorplan.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/2_floorplan_image.log 2>&1

place: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(call timed,place,$(PNR_RUN) flow/place.tcl,3_place.log)
	STAGE_DEF=$(BUILD_DIR)/3_place.def STAGE_IMAGE=$(BUILD_DIR)/3_place.png \
	    CONGESTION_IMAGE=$(BUILD_DIR)/3_place_congestion.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/3_place_image.log 2>&1

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call timed,cts,$(PNR_RUN) flow/cts.tcl,4_cts.log)
	STAGE_DEF=$(BUILD_DIR)/4_cts.def STAGE_IMAGE=$(BUILD_DIR)/4_cts.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/4_cts_image.log 2>&1

# The route stops before detailed routing when the global route overflows or
# misses timing by more than its allowance.
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(call timed,route,$(PNR_RUN) flow/route.tcl,5_route.log)

# The ECO stage runs only where the routed layout still has a violation, or
# slack within 3 ps of zero: sign-off's own extraction read about 1 ps
# less than the flow's.
route: $(BUILD_DIR)/6_final.def
$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/5_route.odb flow/eco.tcl
	if python3 flow/check_route.py --summary $(BUILD_DIR)/reports/5_route_summary.txt --no-pending --margin-ps 3; then \
	    for suffix in odb def v spef; do cp $(BUILD_DIR)/5_route.$$suffix $(BUILD_DIR)/6_final.$$suffix; done; \
	    cp $(BUILD_DIR)/reports/5_route_summary.txt $(BUILD_DIR)/reports/6_final_summary.txt; \
	else \
	    $(call timed,eco,$(PNR_RUN) flow/eco.tcl,6_eco.log); \
	fi

#------------------------------------------------------------------------------
# Layout and views
#------------------------------------------------------------------------------
gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/merge_gds.py
	$(call timed,gds,$(KLAYOUT_PYTHON) flow/merge_gds.py --def $< --gds $@ --top $(DESIGN),6_gds.log)
	STAGE_DEF=$< STAGE_IMAGE=$(BUILD_DIR)/6_final.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/6_final_image.log 2>&1

# Each Liberty view is written in a session of its own, with one corner
# loaded, so that neither corner's delays leak into the other.
VIEW_DIR := $(BUILD_DIR)/views
views: $(VIEW_DIR)/$(DESIGN).gds
$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	$(call timed,views-ss,VIEW_CORNER=ss $(PNR_RUN) flow/views.tcl,views_ss.log)
	$(call timed,views-ff,VIEW_CORNER=ff $(PNR_RUN) flow/views.tcl,views_ff.log)
	cp $(BUILD_DIR)/6_final.gds $@

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
check: $(BUILD_DIR)/3_place.odb
	python3 flow/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.def \
	    --placed $(BUILD_DIR)/3_place.def --settings flow/settings.tcl flow/setup.tcl

# Router violations, unrouted nets and slack at ss and ff, unless listed in
# signoff/pending
check-route: $(BUILD_DIR)/6_final.def
	python3 flow/check_route.py --summary $(BUILD_DIR)/reports/6_final_summary.txt

# Clock-tree skew, insertion and balance at SS against the plan's targets
check-clocks: $(BUILD_DIR)/6_final.def
	python3 flow/check_clocks.py $(BUILD_DIR)/reports/5_route_clock.txt

# The last netlist against the RTL, with scan held off
equivalence: $(BUILD_DIR)/6_final.def
	$(call timed,equivalence,$(EQUIVALENCE_RUN) $(BUILD_DIR) $(RTL_FILES),equivalence.log)

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# Run-time copies of the memories' Liberty without power groups, which the
# sign-off configuration names
KIT_DIR    := build/kit
KIT_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(addprefix $(KIT_DIR)/,fakeram_256x128_nopower.lib fakeram_256x64_nopower.lib \
                  fakeram7_128x64_nopower.lib)
$(KIT_DIR)/%_nopower.lib: $(KIT_LIB)/%.lib scripts/macro_lib_nopower.py
	python3 scripts/macro_lib_nopower.py $< $@

early: $(BUILD_DIR)/3_place.odb $(MACRO_LIBS)
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def --out build/signoff-early

# From an empty build folder to GDS and views, then the sign-off command and
# the flow's own checks. A failing step does not hide the ones after it.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: $(MACRO_LIBS)
	rm -rf $(BUILD_DIR)
	$(MAKE) gds views
	status=0; \
	$(MAKE) check || status=1; \
	$(MAKE) check-route || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) checks || status=1; \
	signoff run signoff/$(DESIGN).toml --out build/signoff-full $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Continuous integration: the flow at full size through detailed routing,
# the routed checks and the equivalence check
ci-flow: $(MACRO_LIBS)
	$(MAKE) route
	$(MAKE) check
	$(MAKE) check-route
	$(MAKE) check-clocks
	$(MAKE) equivalence
	@cat $(BUILD_DIR)/stage_times.txt

#------------------------------------------------------------------------------
# Model and continuous integration
#------------------------------------------------------------------------------
model-test:
	python3 -m pytest -q model

# The committed cases and code constants equal what their generators write
cases-check:
	python3 scripts/gen_code_pkg.py --check
	rm -rf build/cases && python3 model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

# Design, bench, coverage and mutants on the RTL
signoff-function: $(MACRO_LIBS)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff-function

ci: $(MACRO_LIBS)
	$(MAKE) model-test
	$(MAKE) cases-check
	$(MAKE) signoff-function
	$(MAKE) ci-flow
	$(MAKE) early

clean:
	rm -rf $(BUILD_DIR)

SHELL := /bin/bash
