#==============================================================================
# Makefile : cpich_meas implementation flow
#==============================================================================

include tools/tools.mk
include tools/eco.mk
include tools/proof.mk
include tools/release_1_2.mk
include tools/release_1_3.mk
include tools/release_1_4.mk
include tools/finder.mk

DESIGN    := cpich_meas
BUILD_DIR ?= build/$(DESIGN)
BASE_DIR  := build/$(DESIGN)
ECO_DIR   := build/$(DESIGN)_eco1
ECO_SRC   := $(ECO_DIR)/src
R12_DIR   := build/$(DESIGN)_1_2
R13_DIR   := build/$(DESIGN)_1_3
R13_SRC   := $(R13_DIR)/src
R14_DIR   := build/$(DESIGN)_1_4
R14_SRC   := $(R14_DIR)/src

# Release 1.1's ECO build takes the checks and view rules below on its own
# folder (make BUILD_DIR=build/cpich_meas_eco1 ...), with the patched copy
# of the RTL and bench. Its layout comes from the ECO stage at the end.
# Release 1.2 builds release 1.1's function again from synthesis in its own
# folder (make BUILD_DIR=build/cpich_meas_1_2 ...), with the same patched
# copy, its own settings and its own copies of the stages that differ.
# Release 1.3 builds the same function at 1.5 GHz in its own folder (make
# BUILD_DIR=build/cpich_meas_1_3 ...), from a copy patched once more, with
# its own constraints, settings and stage copies, and runs the bench at its
# own period. Release 1.4 builds release 1.1's function with six lanes in
# its own folder (make BUILD_DIR=build/cpich_meas_1_4 ...), on an outline of
# its own, from a copy patched with release 1.4's patch.
ifeq ($(BUILD_DIR),$(ECO_DIR))
ECO_BUILD    := 1
RTL_DIR      := $(ECO_SRC)/rtl
BENCH_ROOT   := $(ECO_SRC)
CHECKS_DIR   := $(ECO_DIR)/checks
SIGNOFF_NAME := $(DESIGN)_eco1
SIGNOFF_OUT  := build/signoff-eco1
VIEW_TARGET  := make eco1-views
else ifeq ($(BUILD_DIR),$(R12_DIR))
R12_BUILD    := 1
RTL_DIR      := $(ECO_SRC)/rtl
RTL_FILES    := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(shell python3 flow/rtl_files.py rtl))
BENCH_ROOT   := $(ECO_SRC)
BENCH_DIR    := $(R12_DIR)/tb
CHECKS_DIR   := $(R12_DIR)/checks
SIGNOFF_NAME := $(DESIGN)_1_2
SIGNOFF_OUT  := build/signoff-1_2
# Release 1.2's goals of power and SLVT cells against release 1.1's figures
POWER_BOUNDS   := --max-mw workload=72.5 idle=8.97 quarter=25.95 --pending-prefix checks_1_2:power_bound
SLVT_MAX_COUNT := 19944
else ifeq ($(BUILD_DIR),$(R13_DIR))
R13_BUILD    := 1
RTL_DIR      := $(R13_SRC)/rtl
RTL_FILES    := $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(shell python3 flow/rtl_files.py rtl))
BENCH_ROOT   := $(R13_SRC)
BENCH_DIR    := $(R13_DIR)/tb
BENCH_PERIOD := 0.6666
CHECKS_DIR   := $(R13_DIR)/checks
SIGNOFF_NAME := $(DESIGN)_1_3
SIGNOFF_OUT  := build/signoff-1_3
SDC_NAME     := $(DESIGN)_1_3
# Release 1.3's full-load power goal, from its account
POWER_BOUNDS := --max-mw workload=90.0 --pending-prefix checks_1_3:power_bound
# The placement picture tells the lanes apart.
PLACEMENT_EACH := g_lane
else ifeq ($(BUILD_DIR),$(R14_DIR))
R14_BUILD    := 1
RTL_DIR      := $(R14_SRC)/rtl
RTL_FILES    := $(patsubst rtl/%,$(R14_SRC)/rtl/%,$(shell python3 flow/rtl_files.py rtl))
BENCH_ROOT   := $(R14_SRC)
BENCH_DIR    := $(R14_DIR)/tb
CHECKS_DIR   := $(R14_DIR)/checks
SIGNOFF_NAME := $(DESIGN)_1_4
SIGNOFF_OUT  := build/signoff-1_4
SDC_NAME     := $(DESIGN)_1_4
# Release 1.4's full-load goal and idle design target, from its account
POWER_BOUNDS := --max-mw workload=54.0 idle=6.4 --pending-prefix checks_1_4:power_bound
PLACEMENT_EACH := g_lane
# Release 1.3 stays the README's current release, so release 1.4's
# pictures are committed beside its own.
LAYOUT_PICTURE    := doc/layout_1_4.png
PLACEMENT_PICTURE := doc/placement_1_4.png
else
SIGNOFF_NAME := $(DESIGN)
SIGNOFF_OUT  := build/signoff
endif
RTL_DIR   ?= rtl
SDC_NAME  ?= $(DESIGN)
export BUILD_DIR

# RTL in the order of design.json, else the packages first and the rest by name
ifndef RTL_FILES
RTL_FILES := $(shell python3 flow/rtl_files.py $(RTL_DIR))
endif

STAMPS := $(BUILD_DIR)/stamps
SETUP  := flow/setup.tcl flow/settings.tcl

# Release 1.2 reads its own settings on top of the released ones, and runs
# its own copy of a stage script where that stage's commands differ.
R12_FLOW := flow/release_1_2
ifdef R12_BUILD
SETUP    += $(R12_FLOW)/setup.tcl $(R12_FLOW)/settings.tcl
PNR_RUN  := $(PNR_RUN_1_2)
PNR_TOOL_FILES := $(PNR_TOOL_FILES_1_2)
RTL_READY := $(ECO_SRC)/applied
endif

# Release 1.3 reads its own settings and constraints, and runs its own copy
# of every stage script and of each script that reads the constraints.
R13_FLOW := flow/release_1_3
ifdef R13_BUILD
SETUP    += $(R13_FLOW)/setup.tcl $(R13_FLOW)/settings.tcl
PNR_RUN  := $(PNR_RUN_1_3)
PNR_TOOL_FILES   := $(PNR_TOOL_FILES_1_3)
SYNTH_RUN        := $(SYNTH_RUN_1_3)
SYNTH_TOOL_FILES := $(SYNTH_TOOL_FILES_1_3)
RTL_READY := $(R13_SRC)/applied
endif

# Release 1.4 reads its own settings, outline and constraints, and runs its
# own copy of every stage script and of each script that reads them. Its
# settings and tree stage source release 1.2's repair settings and scan
# order, which stand in its stamps beside its own files.
R14_FLOW := flow/release_1_4
ifdef R14_BUILD
SETUP    += $(R14_FLOW)/setup.tcl $(R14_FLOW)/settings.tcl $(R12_FLOW)/settings.tcl $(R12_FLOW)/scan_order.tcl
PNR_RUN  := $(PNR_RUN_1_4)
PNR_TOOL_FILES   := $(PNR_TOOL_FILES_1_4)
SYNTH_RUN        := $(SYNTH_RUN_1_4)
SYNTH_TOOL_FILES := $(SYNTH_TOOL_FILES_1_4)
RTL_READY := $(R14_SRC)/applied
endif
stage_script = $(if $(and $(R14_BUILD),$(wildcard $(R14_FLOW)/$(1).tcl)),$(R14_FLOW)/$(1).tcl,$(if \
                   $(and $(R13_BUILD),$(wildcard $(R13_FLOW)/$(1).tcl)),$(R13_FLOW)/$(1).tcl,$(if \
                   $(and $(R12_BUILD),$(wildcard $(R12_FLOW)/$(1).tcl)),$(R12_FLOW)/$(1).tcl,flow/$(1).tcl)))
FLOORPLAN_TCL := $(call stage_script,floorplan)
PLACE_TCL     := $(call stage_script,place)
CTS_TCL       := $(call stage_script,cts)
ROUTE_TCL     := $(call stage_script,route)
ECO_TCL       := $(call stage_script,eco)
VIEWS_TCL     := $(call stage_script,views)
SDC_VIEW_TCL  := $(call stage_script,sdc_view)
PORT_TIMING_TCL  := $(call stage_script,port_timing)
MEMORY_PATHS_TCL := $(call stage_script,memory_paths)
READBACK_LIBERTY_TCL := $(call stage_script,readback_liberty)
POWER_TCL     := $(if $(R14_BUILD),$(R14_FLOW)/power.tcl,$(if $(R13_BUILD),$(R13_FLOW)/power.tcl,scripts/power.tcl))
FLOORPLAN_PINS := $(if $(R12_BUILD)$(R13_BUILD),$(R12_FLOW)/pins.tcl)$(if $(R14_BUILD),$(R14_FLOW)/pins.tcl \
                  $(R14_FLOW)/pin_order.txt $(R14_FLOW)/unit_regions.tcl)
SDC    := constraints/$(SDC_NAME)_func.sdc constraints/$(SDC_NAME)_shift.sdc

# Bench, model and the project's own checks
include tools/checks.mk

# KLayout's Python module streams the GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all synth floorplan place cts route gds views release-views picture views-check memory-paths power-signoff check check-route equivalence \
        ci-r13 signoff-1_3-function ci-r14 signoff-1_4-function \
        mutant-proofs mutant-proof-check \
        early signoff ci-flow ci ci-eco ci-r12 check-clocks model-test cases-check signoff-function \
        signoff-eco1-function random-start clean FORCE
all: gds

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
# A stamp holds the sums of its prerequisites and the command line of the
# rule that it guards. It is rewritten only when one of them changes, so a
# rule is redone for new content and never for a new date alone. A rule
# takes its stamp as its only prerequisite, and the stamp lists the inputs:
#
#     $(STAMPS)/name: input files FORCE
#     	+$(call write_stamp,command line)
#     target: $(STAMPS)/name
#
# The stamp is written while make expands the line, and the '+' has make
# expand it under -n, -q and -t as well, so that these judge by content.
# Thread counts and CPU lists are left out of the command line, because
# the stages wrote the same files on 3 threads as on 8. An input that
# cannot be read stops make, except under -n, -q and -t, where a rule
# before it has not run yet. The new copy of a stamp carries the process
# id in its name, because CI's lanes check the same stamps side by side.
make_letters = $(firstword -$(MAKEFLAGS))
dry_run      = $(findstring n,$(make_letters))$(findstring q,$(make_letters))$(findstring t,$(make_letters))
define write_stamp
$(shell mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^) $(if $(dry_run),2>/dev/null) && \
    echo '$(subst ','\'',$(1))' | sed -E 's/(taskset -c [^ ]+|-+threads [0-9]+) //g'; } > $@.new$$$$ && \
    { cmp -s $@.new$$$$ $@ && rm $@.new$$$$ || { mv $@.new$$$$ $@; echo "stamp: $(notdir $@) changed" >&2; }; } || \
    { rm -f $@.new$$$$; $(if $(dry_run),true,echo @exit 1); })
endef

ifndef ECO_BUILD
$(STAMPS)/synth: $(RTL_READY) $(RTL_FILES) $(SETUP) $(SDC) $(SYNTH_TOOL_FILES) FORCE
	+$(call write_stamp,$(SYNTH_RUN) $(RTL_FILES))

$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v $(SETUP) $(SDC) $(FLOORPLAN_TCL) flow/scan_swap.tcl flow/pdn.tcl \
                     flow/image.tcl $(PNR_TOOL_FILES) $(FLOORPLAN_PINS) FORCE
	+$(call write_stamp,$(PNR_RUN))

$(STAMPS)/place: $(BUILD_DIR)/2_floorplan.def $(SETUP) $(SDC) $(PLACE_TCL) flow/scan_stitch.tcl flow/image.tcl \
                 $(PNR_TOOL_FILES) FORCE
	+$(call write_stamp,$(PNR_RUN))

$(STAMPS)/cts: $(BUILD_DIR)/3_place.def $(SETUP) $(SDC) $(CTS_TCL) flow/clock_report.tcl $(PNR_TOOL_FILES) FORCE
	+$(call write_stamp,$(PNR_RUN))

$(STAMPS)/route: $(BUILD_DIR)/4_cts.def $(SETUP) $(SDC) $(ROUTE_TCL) flow/clock_report.tcl $(PNR_TOOL_FILES) FORCE
	+$(call write_stamp,$(PNR_RUN))

# Files that a stage writes with its database
$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/4_cts.def: $(BUILD_DIR)/4_cts.odb
$(addprefix $(BUILD_DIR)/,5_route.spef reports/5_route_summary.txt reports/5_route_clock.txt): $(BUILD_DIR)/5_route.odb
endif
$(addprefix $(BUILD_DIR)/,6_final.odb 6_final.v 6_final.spef reports/6_final_summary.txt reports/6_final_clock.txt): \
    $(BUILD_DIR)/6_final.def

# A stage's wall time goes to stage_times.txt, and its log to the build folder.
timed = mkdir -p $(BUILD_DIR); start=$$(date +%s); \
	$(2) 2>&1 | tee $(BUILD_DIR)/$(3); status=$${PIPESTATUS[0]}; \
	printf '%-12s %6d s  exit %d\n' $(1) $$(( $$(date +%s) - start )) $$status >> $(BUILD_DIR)/stage_times.txt; \
	test $$status -eq 0

ifndef ECO_BUILD
#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call timed,synth,$(SYNTH_RUN) $(BUILD_DIR) $(RTL_FILES),1_synth.log)

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call timed,floorplan,$(PNR_RUN) $(FLOORPLAN_TCL),2_floorplan.log)
	STAGE_DEF=$(BUILD_DIR)/2_floorplan.def STAGE_IMAGE=$(BUILD_DIR)/2_floorplan.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/2_floorplan_image.log 2>&1

place: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(call timed,place,$(PNR_RUN) $(PLACE_TCL),3_place.log)
	STAGE_DEF=$(BUILD_DIR)/3_place.def STAGE_IMAGE=$(BUILD_DIR)/3_place.png \
	    CONGESTION_IMAGE=$(BUILD_DIR)/3_place_congestion.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/3_place_image.log 2>&1

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call timed,cts,$(PNR_RUN) $(CTS_TCL),4_cts.log)
	STAGE_DEF=$(BUILD_DIR)/4_cts.def STAGE_IMAGE=$(BUILD_DIR)/4_cts.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/4_cts_image.log 2>&1

# The route stops before detailed routing when the global route overflows or
# misses timing by more than its allowance.
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(call timed,route,$(PNR_RUN) $(ROUTE_TCL),5_route.log)

# The route writes its DEF and netlist with the database, whose sum stands
# for them.
ROUTE_MET = python3 flow/check_route.py --summary $(BUILD_DIR)/reports/5_route_summary.txt --no-pending --margin-ps 3 && \
            python3 flow/check_clocks.py $(BUILD_DIR)/reports/5_route_clock.txt
$(STAMPS)/eco: $(addprefix $(BUILD_DIR)/,5_route.odb 5_route.spef reports/5_route_summary.txt reports/5_route_clock.txt) \
               flow/check_route.py flow/check_clocks.py \
               $(ECO_TCL) flow/clock_report.tcl $(SETUP) $(SDC) $(PNR_TOOL_FILES) FORCE
	+$(call write_stamp,$(ROUTE_MET) $(PNR_RUN))

# The ECO stage runs only where the routed layout still has a violation,
# slack within 3 ps of zero (sign-off's own extraction read about 1 ps less
# than the flow's), or a clock-tree target missed.
route: $(BUILD_DIR)/6_final.def
$(BUILD_DIR)/6_final.def: $(STAMPS)/eco
	if $(ROUTE_MET); then \
	    for suffix in odb def v spef; do cp $(BUILD_DIR)/5_route.$$suffix $(BUILD_DIR)/6_final.$$suffix; done; \
	    cp $(BUILD_DIR)/reports/5_route_summary.txt $(BUILD_DIR)/reports/6_final_summary.txt; \
	    cp $(BUILD_DIR)/reports/5_route_clock.txt $(BUILD_DIR)/reports/6_final_clock.txt; \
	else \
	    $(call timed,eco,$(PNR_RUN) $(ECO_TCL),6_eco.log); \
	fi
endif

#------------------------------------------------------------------------------
# Layout and views
#------------------------------------------------------------------------------
GDS_MERGE = $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(BUILD_DIR)/6_final.def --gds $(BUILD_DIR)/6_final.gds --top $(DESIGN)
$(STAMPS)/gds: $(BUILD_DIR)/6_final.def flow/merge_gds.py flow/image.tcl $(SETUP) FORCE
	+$(call write_stamp,$(GDS_MERGE) $(IMAGE_RUN))

gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds
	$(call timed,gds,$(GDS_MERGE),6_gds.log)
	STAGE_DEF=$(BUILD_DIR)/6_final.def STAGE_IMAGE=$(BUILD_DIR)/6_final.png \
	    $(IMAGE_RUN) flow/image.tcl > $(BUILD_DIR)/6_final_image.log 2>&1

$(STAMPS)/views: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.odb $(VIEWS_TCL) flow/finish_views.py $(SETUP) $(SDC) \
                 $(PNR_TOOL_FILES) FORCE
	+$(call write_stamp,$(PNR_RUN) $(VIEW_TARGET) $(LIB_NOTES) $(SHIFT_NOTES) $(KIT_LAYERS))

# Each Liberty view is written in a session of its own, with one corner
# and one mode loaded, so that neither corner's delays leak into the other.
# The functional session of each corner also writes its SPEF, which the
# shift session reads.
VIEW_DIR    := $(BUILD_DIR)/views
VIEW_TARGET ?= make views$(if $(filter-out build/$(DESIGN),$(BUILD_DIR)), BUILD_DIR=$(BUILD_DIR))
LIB_NOTES   := --note "No arc passes a memory, whose timing model is typical only." \
               --note "Input checks hold the block's 5% OCV derate. Output arcs do not:" \
               --note "the top derates them as it derates any cell."
SHIFT_NOTES := --note "Scan shift at 5 ns on clk and lite_clk. Capture is timed with the" \
               --note "functional views. scan_en is left free so that its setup and hold" \
               --note "appear, and the top holds it at 1 in its own shift mode."
SDC_VIEWS   := $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc
KIT_LAYERS  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

views: $(VIEW_DIR)/$(DESIGN).gds $(SDC_VIEWS)
$(VIEW_DIR)/$(DESIGN).gds: $(STAMPS)/views
	@mkdir -p $(VIEW_DIR)
	$(call timed,views-ss,VIEW_CORNER=ss VIEW_MODE=func $(PNR_RUN) $(VIEWS_TCL),views_ss.log)
	$(call timed,views-ff,VIEW_CORNER=ff VIEW_MODE=func $(PNR_RUN) $(VIEWS_TCL),views_ff.log)
	$(call timed,shift-ss,VIEW_CORNER=ss VIEW_MODE=shift $(PNR_RUN) $(VIEWS_TCL),views_shift_ss.log)
	$(call timed,shift-ff,VIEW_CORNER=ff VIEW_MODE=shift $(PNR_RUN) $(VIEWS_TCL),views_shift_ff.log)
	python3 flow/finish_views.py lef $(VIEW_DIR)/$(DESIGN)_raw.lef $(VIEW_DIR)/$(DESIGN).lef \
	    --obs-layers M1 M2 M3 M4 M5 M6 M7 --title "$(DESIGN) abstract, generated by $(VIEW_TARGET)"
	for corner in ss ff; do \
	    python3 flow/finish_views.py lib $(VIEW_DIR)/$(DESIGN)_$${corner}_raw.lib $(VIEW_DIR)/$(DESIGN)_$$corner.lib \
	        --title "$(DESIGN) timing model at $${corner^^}, generated by $(VIEW_TARGET)" $(LIB_NOTES) || exit 1; \
	    python3 flow/finish_views.py lib $(VIEW_DIR)/$(DESIGN)_shift_$${corner}_raw.lib \
	        $(VIEW_DIR)/$(DESIGN)_shift_$$corner.lib $(SHIFT_NOTES) $(LIB_NOTES) \
	        --title "$(DESIGN) shift-mode timing model at $${corner^^}, generated by $(VIEW_TARGET)" || exit 1; \
	done
	$(KLAYOUT_PYTHON) flow/finish_views.py gds $(BUILD_DIR)/6_final.gds $@ --layer-table $(KIT_LAYERS)

# Each mode's SDC view comes from a session of its own, so that no
# constraint of one mode stays behind in the other's.
# A stamp made by a pattern rule would otherwise be removed as an
# intermediate file, and the SDC views redone at the next call.
.PRECIOUS: $(STAMPS)/sdc-%
$(STAMPS)/sdc-%: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.odb $(SDC_VIEW_TCL) constraints/$(SDC_NAME)_%.sdc \
                 $(SETUP) $(PNR_TOOL_FILES) FORCE
	+$(call write_stamp,VIEW_MODE=$* $(PNR_RUN))

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/sdc-%
	@mkdir -p $(VIEW_DIR)
	$(call timed,sdc-$*,VIEW_MODE=$* $(PNR_RUN) $(SDC_VIEW_TCL),views_sdc_$*.log)

# The README's picture of the routed layout is drawn in the build folder
# and copied to doc/, because the committed copy's date says nothing of the
# layout that it shows.
$(STAMPS)/picture: $(BUILD_DIR)/6_final.def flow/picture.tcl $(SETUP) FORCE
	+$(call write_stamp,$(IMAGE_RUN))

LAYOUT_PICTURE ?= doc/layout.png
picture: $(BUILD_DIR)/layout.png
	cp $< $(LAYOUT_PICTURE)

$(BUILD_DIR)/layout.png: $(STAMPS)/picture
	STAGE_DEF=$(BUILD_DIR)/6_final.def STAGE_IMAGE=$@ $(IMAGE_RUN) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# Placement picture by unit
.PHONY: placement-picture
PLACEMENT_DEF     ?= $(BUILD_DIR)/6_final.def
PLACEMENT_NETLIST ?= $(BUILD_DIR)/6_final.v
PLACEMENT_TITLE   ?= $(DESIGN), $(notdir $(BUILD_DIR))
PLACEMENT_RUN = $(KLAYOUT_PYTHON) scripts/placement_picture.py --def $(PLACEMENT_DEF) --netlist $(PLACEMENT_NETLIST) \
                --lef $(KIT_LEFS) --liberty $(TT_LIBERTY) --macros $(MACRO_MASTERS) --clocks clk lite_clk \
                --title '$(PLACEMENT_TITLE)' $(if $(PLACEMENT_EACH),--each $(PLACEMENT_EACH)) \
                --output $(BUILD_DIR)/placement.png
$(STAMPS)/placement_picture: $(PLACEMENT_DEF) $(PLACEMENT_NETLIST) scripts/placement_picture.py \
                             scripts/power_breakdown.py scripts/cell_library.py scripts/flat_netlist.py $(SETUP) FORCE
	+$(call write_stamp,$(PLACEMENT_RUN))

PLACEMENT_PICTURE ?= doc/placement.png
placement-picture: $(BUILD_DIR)/placement.png
	cp $< $(PLACEMENT_PICTURE)

$(BUILD_DIR)/placement.png: $(STAMPS)/placement_picture
	$(PLACEMENT_RUN) > $(BUILD_DIR)/placement_picture.log 2>&1

# The release's LEF and Liberty are committed in views/, and each whole
# sign-off run checks that they rebuild. VIEW_NAME names the committed
# files of another build folder, such as those of an ECO, whose cell keeps
# the design's name.
VIEW_NAME     ?= $(DESIGN)
RELEASE_VIEWS := .lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib
release-views: $(VIEW_DIR)/$(DESIGN).gds
	@mkdir -p views
	for suffix in $(RELEASE_VIEWS); do cp $(VIEW_DIR)/$(DESIGN)$$suffix views/$(VIEW_NAME)$$suffix; done

# The views read back as a top reads them: the LEF against the DEF and the
# specified pin edges, the GDS against the DEF and the kit's cells, each
# SDC on the netlist, the netlist linked to the kit, each SPEF on the
# netlist, and each Liberty against the routed timing of the probe ports
# in its mode. Run after make views. Every step runs, and a failing one
# does not hide those after it.
CHECK_VIEW_DIR ?= $(VIEW_DIR)
VIEWS_CHECK    := $(CHECKS_DIR)/views
VIEW_TOP       := $(VIEWS_CHECK)/$(DESIGN)_top.v
PROBE_PORTS    := s_axis_tdata[0] s_axis_tdata[63] s_axis_tvalid s_axis_tlast s_axis_tready \
                  m_axis_tready m_axis_tdata[0] m_axis_tdata[63] m_axis_tvalid m_axis_tlast \
                  s_axil_awvalid s_axil_wdata[31] s_axil_araddr[2] s_axil_rready \
                  s_axil_rdata[0] s_axil_bvalid s_axil_arready irq rst_n lite_rst_n \
                  scan_in[0] scan_in[15] scan_out[0] scan_out[15]
# Inputs that the interface ignores, and scan_en, held at 0 in functional mode
NO_ARC_PORTS   := s_axil_araddr?[01]? s_axil_awaddr?[01]? s_axil_arprot* s_axil_awprot* scan_en
PROBE_TOLERANCE_PS := 1.0

# Shift: a clk chain's ends, the lite_clk chain's, and scan_en. The shift
# constraints hold scan_en at 1 and its view lets it free, so the routed
# session takes its figures once its case analysis is off.
SHIFT_PROBE_PORTS  := scan_in[0] scan_in[14] scan_in[15] scan_out[0] scan_out[14] scan_out[15] scan_en
SHIFT_FREE_PORTS   := scan_en
SHIFT_NO_ARC_PORTS := s_axil_araddr?[01]? s_axil_awaddr?[01]? s_axil_arprot* s_axil_awprot*
SHIFT_ARCS         := --expect 'scan_in[0:14]' setup,hold clk --expect 'scan_in[15]' setup,hold lite_clk \
                      --expect scan_en setup,hold clk,lite_clk \
                      --expect 'scan_out[0:14]' output clk --expect 'scan_out[15]' output lite_clk

# One mode's Liberty at one corner: its arcs, and its probe against the
# routed layout in the same mode. $(1) is the mode and $(2) the prefix of
# its port lists.
view_timing_check = \
	tag=$(if $(filter func,$(1)),,$(1)_)$$corner; \
	echo "--- $$tag"; \
	VIEW_CORNER=$$corner VIEW_MODE=$(1) READBACK_DIR=$(VIEWS_CHECK) \
	    PROBE_PORTS='$($(2)PROBE_PORTS)' FREE_PORTS='$($(2)FREE_PORTS)' \
	    $(CHECK_PNR) $(PORT_TIMING_TCL) > $(VIEWS_CHECK)/routed_$$tag.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK)/routed_$$tag.log; status=1; }; \
	VIEW_CORNER=$$corner VIEW_MODE=$(1) VIEW_DIR=$(CHECK_VIEW_DIR) READBACK_DIR=$(VIEWS_CHECK) WRAPPER=$(VIEW_TOP) \
	    MODE_SDC=constraints/$(SDC_NAME)_$(1).sdc PROBE_PORTS='$($(2)PROBE_PORTS)' \
	    $(CHECK_STA) $(READBACK_LIBERTY_TCL) > $(VIEWS_CHECK)/model_$$tag.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK)/model_$$tag.log; status=1; }; \
	python3 flow/check_views.py arcs --arcs $(VIEWS_CHECK)/arcs_$$tag.txt --netlist $(CHECK_VIEW_DIR)/$(DESIGN).v \
	    --allow-missing $(foreach pattern,$($(2)NO_ARC_PORTS),'$(pattern)') $($(2)ARCS) || status=1; \
	python3 flow/check_views.py probe --routed $(VIEWS_CHECK)/routed_$$tag.txt \
	    --model $(VIEWS_CHECK)/model_$$tag.txt --tolerance-ps $(PROBE_TOLERANCE_PS) \
	    > $(VIEWS_CHECK)/probe_$$tag.txt || status=1; \
	grep -E '^FAIL' $(VIEWS_CHECK)/probe_$$tag.txt | head -6; \
	grep -E '^(PASS|FAIL)  (probe|[0-9]+ misses)' $(VIEWS_CHECK)/probe_$$tag.txt

views-check:
	@mkdir -p $(VIEWS_CHECK)
	status=0; \
	VIEW_LEF=$(CHECK_VIEW_DIR)/$(DESIGN).lef LEF_DUMP=$(VIEWS_CHECK)/lef_dump.txt \
	    $(CHECK_PNR) flow/readback_lef.tcl > $(VIEWS_CHECK)/lef.log 2>&1 || { tail -5 $(VIEWS_CHECK)/lef.log; status=1; }; \
	python3 flow/check_views.py lef --layout $(BUILD_DIR)/6_final.def --lef-dump $(VIEWS_CHECK)/lef_dump.txt \
	    --netlist $(CHECK_VIEW_DIR)/$(DESIGN).v || status=1; \
	echo "--- gds"; \
	taskset -c $(CHECK_CPUS) $(KLAYOUT_PYTHON) flow/check_views.py gds --gds $(CHECK_VIEW_DIR)/$(DESIGN).gds \
	    --layout $(BUILD_DIR)/6_final.def --top $(DESIGN) || status=1; \
	for mode in func shift; do \
	    echo "--- $$mode sdc"; \
	    VIEW_MODE=$$mode VIEW_DIR=$(CHECK_VIEW_DIR) \
	        $(CHECK_PNR) flow/readback_sdc.tcl > $(VIEWS_CHECK)/sdc_$$mode.log 2>&1 \
	        || { tail -5 $(VIEWS_CHECK)/sdc_$$mode.log; status=1; }; \
	    python3 flow/check_views.py sdc --sdc $(CHECK_VIEW_DIR)/$(DESIGN)_$$mode.sdc \
	        --constraints constraints/$(SDC_NAME)_$$mode.sdc --log $(VIEWS_CHECK)/sdc_$$mode.log \
	        --mode $$mode || status=1; \
	done; \
	python3 flow/check_views.py wrapper --netlist $(CHECK_VIEW_DIR)/$(DESIGN).v --block $(DESIGN) \
	    --top $(DESIGN)_top --output $(VIEW_TOP) || status=1; \
	for corner in ss ff; do \
	    echo "--- netlist $$corner"; \
	    VIEW_CORNER=$$corner VIEW_DIR=$(CHECK_VIEW_DIR) READBACK_RESULT=$(VIEWS_CHECK)/netlist_$$corner.txt \
	        $(CHECK_PNR) flow/readback_netlist.tcl > $(VIEWS_CHECK)/netlist_$$corner.log 2>&1 || status=1; \
	    grep -E '^(readback|Error)' $(VIEWS_CHECK)/netlist_$$corner.log; \
	    $(call view_timing_check,func,); \
	    $(call view_timing_check,shift,SHIFT_); \
	done; \
	exit $$status

# Worst setup slack at ss and hold slack at ff of the routed layout, for
# paths launched by or captured at a memory and for all others, in each
# mode. The memories have a typical view only, so these are estimates.
MEMORY_PATHS := $(CHECKS_DIR)/memory_paths.txt
memory-paths:
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	printf '%-6s %-3s %-5s %-8s %9s  %s\n' mode cor check paths slack_ps 'worst path' > $(MEMORY_PATHS); \
	for mode in func shift; do \
	    for corner in ss ff; do \
	        figures=$(CHECKS_DIR)/memory_$${mode}_$$corner.txt; \
	        PATH_MODE=$$mode PATH_CORNER=$$corner PATH_REPORT=$$figures \
	            $(CHECK_PNR) $(MEMORY_PATHS_TCL) > $${figures%.txt}.log 2>&1 \
	            || { tail -5 $${figures%.txt}.log; status=1; }; \
	        cat $$figures >> $(MEMORY_PATHS) || status=1; \
	    done; \
	done; \
	cat $(MEMORY_PATHS); \
	exit $$status

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
# The ECO's layout is held to the same targets as the released placement.
ifdef ECO_BUILD
check: $(BUILD_DIR)/6_final.def
	python3 flow/check_floorplan.py --floorplan $(BASE_DIR)/2_floorplan.def \
	    --placed $(BUILD_DIR)/6_final.def --settings flow/settings.tcl flow/setup.tcl
else ifneq ($(R12_BUILD)$(R13_BUILD),)
# Release 1.2's chains are stitched again after the tree, so they are read
# at that stage, as are release 1.3's.
check: $(BUILD_DIR)/4_cts.odb
	python3 flow/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.def \
	    --placed $(BUILD_DIR)/4_cts.def --settings flow/settings.tcl flow/setup.tcl
else ifdef R14_BUILD
# Release 1.4 is held to its own outline, and its pins to release 1.1's
# order on each edge.
check: $(BUILD_DIR)/4_cts.odb
	status=0; \
	python3 flow/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.def --placed $(BUILD_DIR)/4_cts.def \
	    --settings flow/settings.tcl flow/setup.tcl $(R14_FLOW)/settings.tcl || status=1; \
	python3 scripts/pin_order.py check --order $(R14_FLOW)/pin_order.txt --def $(BUILD_DIR)/4_cts.def || status=1; \
	exit $$status
else
check: $(BUILD_DIR)/3_place.odb
	python3 flow/check_floorplan.py --floorplan $(BUILD_DIR)/2_floorplan.def \
	    --placed $(BUILD_DIR)/3_place.def --settings flow/settings.tcl flow/setup.tcl
endif

# Router violations, unrouted nets and slack at ss and ff, unless listed in
# signoff/pending
check-route: $(BUILD_DIR)/6_final.def
	python3 flow/check_route.py --summary $(BUILD_DIR)/reports/6_final_summary.txt

# Clock-tree skew, insertion and balance at SS of the final layout against
# the plan's targets
check-clocks: $(BUILD_DIR)/6_final.def
	python3 flow/check_clocks.py $(BUILD_DIR)/reports/6_final_clock.txt

# The last netlist against the RTL, with scan held off
equivalence: $(BUILD_DIR)/6_final.def
	$(call timed,equivalence,$(EQUIVALENCE_RUN) $(BUILD_DIR) $(RTL_FILES),equivalence.log)

#------------------------------------------------------------------------------
# Mutant proofs
#------------------------------------------------------------------------------
# Each case of tests/cases/mutants is proved against the RTL unit that it
# names, or the whole block with lite_clk at half of clk, from reset. Cases
# of release 1.1 (eco1-*) take the patched copy. Only an equal verdict
# passes; a difference or no answer is listed and fails the target.
MUTANT_DIR   := build/mutants
MUTANT_CASES ?= $(sort $(wildcard tests/cases/mutants/base-*.case tests/cases/mutants/eco1-*.case))

mutant-proofs: $(if $(filter eco1-%,$(notdir $(MUTANT_CASES))),$(ECO_SRC)/applied)
	mkdir -p $(MUTANT_DIR)
	: > $(MUTANT_DIR)/verdicts.txt
	status=0; \
	for case in $(MUTANT_CASES); do \
	    name=$$(basename $$case .case); \
	    files="$(RTL_FILES)"; \
	    case $$name in eco1-*) files="$(ECO_RTL_FILES)";; esac; \
	    start=$$(date +%s); \
	    $(MUTANT_PROOF_RUN) $$case $(MUTANT_DIR)/$$name $$files > $(MUTANT_DIR)/$$name.log 2>&1 || status=1; \
	    printf '%-22s %-10s %5d s\n' $$name "$$(cat $(MUTANT_DIR)/$$name/result.txt 2>/dev/null || echo 'no answer')" \
	        $$(( $$(date +%s) - start )) | tee -a $(MUTANT_DIR)/verdicts.txt; \
	done; \
	exit $$status

# The proof step itself: an edit that keeps every output must pass, and an
# inverted record bit must end as a difference (exit 1).
mutant-proof-check:
	$(MUTANT_PROOF_RUN) tests/cases/mutants/check-fill-term.case $(MUTANT_DIR)/check-fill-term $(RTL_FILES)
	status=0; \
	$(MUTANT_PROOF_RUN) tests/cases/mutants/check-tdata-bit.case $(MUTANT_DIR)/check-tdata-bit $(RTL_FILES) || status=$$?; \
	test $$status -eq 1

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# Run-time copies of the memories' Liberty without power groups, which the
# sign-off configuration names
KIT_DIR    := build/kit
KIT_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(addprefix $(KIT_DIR)/,fakeram_256x128_nopower.lib fakeram_256x64_nopower.lib \
                  fakeram7_128x64_nopower.lib)
KIT_STAMPS := $(KIT_DIR)/stamps
$(patsubst $(KIT_DIR)/%.lib,$(KIT_STAMPS)/%,$(MACRO_LIBS)): $(KIT_STAMPS)/%_nopower: $(KIT_LIB)/%.lib \
        scripts/macro_lib_nopower.py FORCE
	+$(call write_stamp,python3 scripts/macro_lib_nopower.py)

$(MACRO_LIBS): $(KIT_DIR)/%_nopower.lib: $(KIT_STAMPS)/%_nopower
	python3 scripts/macro_lib_nopower.py $(KIT_LIB)/$*.lib $@

early: $(BUILD_DIR)/3_place.odb $(MACRO_LIBS)
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def --out build/signoff-early

# From an empty build folder to GDS and views of release 1.0, of the ECO,
# of releases 1.2, 1.3 and 1.4, then each configuration's sign-off and
# every own check of each. A failing step does not hide the ones after it.
# SIGNOFF_ARGS=--record renews every row of runs/signoff.csv, and
# SIGNOFF_ARGS_1_3=--record or SIGNOFF_ARGS_1_4=--record one release's
# alone.
signoff: $(MACRO_LIBS)
	rm -rf $(BASE_DIR) $(ECO_DIR) $(R12_DIR) $(R13_DIR) $(R14_DIR) build/checks build/tb
	$(MAKE) gds views
	$(MAKE) eco1-layout
	$(MAKE) r12-layout
	$(MAKE) r13-layout
	$(MAKE) r14-layout
	status=0; \
	$(MAKE) check || status=1; \
	$(MAKE) check-route || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) memory-paths || status=1; \
	$(MAKE) bench-random-start || status=1; \
	signoff run signoff/$(DESIGN).toml --out build/signoff-full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) power-signoff || status=1; \
	$(MAKE) eco1-checks || status=1; \
	signoff run signoff/$(DESIGN)_eco1.toml --out build/signoff-eco1-full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) BUILD_DIR=$(ECO_DIR) power-signoff || status=1; \
	$(MAKE) r12-checks || status=1; \
	signoff run signoff/$(DESIGN)_1_2.toml --out build/signoff-1_2-full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) BUILD_DIR=$(R12_DIR) power-signoff || status=1; \
	$(MAKE) port-compare || status=1; \
	$(MAKE) r13-checks || status=1; \
	signoff run signoff/$(DESIGN)_1_3.toml --out build/signoff-1_3-full $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_1_3) || status=1; \
	$(MAKE) BUILD_DIR=$(R13_DIR) power-signoff || status=1; \
	$(MAKE) r14-checks || status=1; \
	signoff run signoff/$(DESIGN)_1_4.toml --out build/signoff-1_4-full $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_1_4) || status=1; \
	$(MAKE) BUILD_DIR=$(R14_DIR) power-signoff || status=1; \
	exit $$status

# The power ratios once more, with the activity and parasitics of the
# sign-off command's own power check: one run of it for each load, side by
# side, each in its own folder.
POWER_SIGNOFF_RUNS := workload quarter idle
power-signoff: $(MACRO_LIBS)
	for run in $(POWER_SIGNOFF_RUNS); do \
	    signoff run signoff/$(SIGNOFF_NAME).toml --only power -j 4 -D power_run=$$run \
	        --out $(SIGNOFF_OUT)-power-$$run > $(SIGNOFF_OUT)-power-$$run.log 2>&1 & \
	done; wait
	python3 scripts/power_ratios.py signoff --pattern '$(SIGNOFF_OUT)-power-NAME' --full workload \
	    --limit quarter=40 idle=15 $(POWER_BOUNDS)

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

# The committed cases and code constants equal what their generators write.
# The mutants and the power-run gate have generators of their own, and the
# finder's planted register and the faults of the path classifier, the port
# comparison, the pin order, the bench at every lane count and the stream
# ports under rst_n are written by hand.
cases-check:
	python3 scripts/gen_code_pkg.py --check
	rm -rf build/cases && python3 model/gen_cases.py --out build/cases
	diff -r -x mutants -x power_gate -x finder -x path_classes -x port_compare -x pin_order -x bench_lanes \
	    -x reset_traffic build/cases tests/cases

# Design, bench, coverage and mutants on the RTL
signoff-function: $(MACRO_LIBS)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	    --out build/signoff-function

# Design and bench of release 1.1's configuration, whose design file and
# patched bench read run lists of their own
signoff-eco1-function: $(ECO_SRC)/applied $(MACRO_LIBS)
	signoff run signoff/$(DESIGN)_eco1.toml --only design,bench $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	    --out build/signoff-eco1-function

# Every run of the base and the patched bench from a random and an
# all-ones start
random-start: $(ECO_SRC)/applied
	status=0; \
	$(MAKE) bench-random-start || status=1; \
	$(MAKE) bench-random-start BENCH_ROOT=$(ECO_SRC) || status=1; \
	exit $$status

# The ECO on CI's own routed layout: its route check, its equivalence with
# the patched RTL and the scope of the change; before it, the patched bench
ci-eco: $(MACRO_LIBS)
	$(MAKE) eco1-src
	$(MAKE) bench BENCH_ROOT=$(ECO_SRC)
	$(MAKE) eco1
	$(MAKE) BUILD_DIR=$(ECO_DIR) check-route
	$(MAKE) BUILD_DIR=$(ECO_DIR) equivalence
	$(MAKE) eco1-scope
	@cat $(ECO_DIR)/stage_times.txt

# Design and bench of release 1.3's configuration, at its own period
signoff-1_3-function: $(R13_SRC)/applied $(MACRO_LIBS)
	signoff run signoff/$(DESIGN)_1_3.toml --only design,bench $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	    --out build/signoff-1_3-function

# Design, bench, coverage and mutants of release 1.4's configuration, at
# six lanes, with release 1.4's bench patch
signoff-1_4-function: $(R14_SRC)/applied $(MACRO_LIBS)
	signoff run signoff/$(DESIGN)_1_4.toml --only design,bench,coverage,mutants $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	    --out build/signoff-1_4-function

# Release 1.4 at full size through detailed routing, with the checks of its
# routed layout, the equivalence of its last netlist with its RTL copy and
# its early sign-off.
ci-r14: $(MACRO_LIBS)
	$(MAKE) r14-route
	$(MAKE) BUILD_DIR=$(R14_DIR) check
	$(MAKE) BUILD_DIR=$(R14_DIR) check-route
	$(MAKE) BUILD_DIR=$(R14_DIR) check-clocks
	$(MAKE) BUILD_DIR=$(R14_DIR) equivalence
	signoff run signoff/$(DESIGN)_1_4.toml --early $(R14_DIR)/3_place.def --out build/signoff-early-1_4
	@cat $(R14_DIR)/stage_times.txt

# Release 1.3 at full size through detailed routing, with the checks of its
# routed layout, the equivalence of its last netlist with its RTL copy and
# its early sign-off.
ci-r13: $(MACRO_LIBS)
	$(MAKE) r13-route
	$(MAKE) BUILD_DIR=$(R13_DIR) check
	$(MAKE) BUILD_DIR=$(R13_DIR) check-route
	$(MAKE) BUILD_DIR=$(R13_DIR) check-clocks
	$(MAKE) BUILD_DIR=$(R13_DIR) equivalence
	signoff run signoff/$(DESIGN)_1_3.toml --early $(R13_DIR)/3_place.def --out build/signoff-early-1_3
	@cat $(R13_DIR)/stage_times.txt

# Release 1.2 at full size through detailed routing, with the checks of its
# routed layout, the equivalence of its last netlist with the patched RTL
# and its early sign-off, after ci-eco, which leaves release 1.1's layout
# for the frozen outline and pins.
ci-r12: $(MACRO_LIBS)
	$(MAKE) r12-route
	$(MAKE) BUILD_DIR=$(R12_DIR) check
	$(MAKE) BUILD_DIR=$(R12_DIR) check-route
	$(MAKE) BUILD_DIR=$(R12_DIR) check-clocks
	$(MAKE) BUILD_DIR=$(R12_DIR) equivalence
	signoff run signoff/$(DESIGN)_1_2.toml --early $(R12_DIR)/3_place.def --out build/signoff-early-1_2
	@cat $(R12_DIR)/stage_times.txt

# CI runs in five lanes side by side: release 1.0's flow with its early
# sign-off and then the ECO, release 1.3's flow, release 1.4's flow with its
# pin-order fault and its function groups, the function groups of sign-off
# with the port comparisons of releases 1.3 and 1.4, and the bench runs (the
# power-run gate and the random starts). Release 1.2's layout is left to make
# signoff, which rebuilds it byte for byte: with the later releases' flows
# beside it, CI would run past 30 minutes beside a sign-off run. Releases
# 1.3 and 1.4 read release 1.1's pins from committed tables, so they need
# no ECO layout to route. Each lane has its own thread count and its own CPUs for
# the pinned checks, and a sign-off run beside CI takes about 8 of the 15
# cores. The synthesis of release 1.0 and the patched copy come first,
# since several lanes read them. Each part's log goes to build/ci_logs and
# its time to build/ci_times.txt, and the logs are printed when every lane
# has ended.
CI_LOGS           := build/ci_logs
CI_TIMES          := build/ci_times.txt
CI_FLOW_THREADS   ?= 4
CI_CHECK_THREADS  ?= 3
CI_FLOW_LANE      := THREADS=$(CI_FLOW_THREADS) CHECK_CPUS=0-3 CHECK_JOBS=4
CI_LATER_LANE     := THREADS=$(CI_FLOW_THREADS) CHECK_CPUS=4-7 CHECK_JOBS=4
CI_R14_LANE       := THREADS=$(CI_FLOW_THREADS) SIGNOFF_JOBS=$(CI_CHECK_THREADS) CHECK_CPUS=4-7 CHECK_JOBS=4
CI_FUNCTION_LANE  := SIGNOFF_JOBS=$(CI_CHECK_THREADS) CHECK_CPUS=11-13 CHECK_JOBS=3
CI_BENCH_LANE     := SIM_JOBS=$(CI_CHECK_THREADS) CHECK_CPUS=8-10 CHECK_JOBS=3
CI_FLOW_PARTS     := ci-flow early ci-eco
CI_LATER_PARTS    := ci-r13
CI_R14_PARTS      := ci-r14 pin-order-fault signoff-1_4-function
CI_FUNCTION_PARTS := signoff-function model-test cases-check signoff-eco1-function signoff-1_3-function \
                     mutant-proof-check whatif-fault port-compare-cases port-compare port-compare-fault \
                     port-compare-edge-fault port-compare-1_4 port-compare-1_4-fault port-compare-1_4-edge-fault
CI_BENCH_PARTS    := power-gate power-gate-fault random-start
CI_PARTS          := synth eco1-src r13-src r14-src $(CI_FLOW_PARTS) $(CI_LATER_PARTS) $(CI_R14_PARTS) \
                     $(CI_FUNCTION_PARTS) $(CI_BENCH_PARTS)

ci_part = { start=$$(date +%s); $(MAKE) $(2) $(1) > $(CI_LOGS)/$(1).log 2>&1; part_status=$$?; \
	printf '%-22s %6d s  exit %d\n' $(1) $$(( $$(date +%s) - start )) $$part_status | tee -a $(CI_TIMES); \
	test $$part_status -eq 0; }

ci: $(MACRO_LIBS)
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	: > $(CI_TIMES)
	@ci_start=$$(date +%s); status=0; \
	$(call ci_part,synth,$(CI_FLOW_LANE)) && $(call ci_part,eco1-src,) && $(call ci_part,r13-src,) \
	    && $(call ci_part,r14-src,) \
	    || { cat $(CI_LOGS)/*.log; exit 1; }; \
	( $(foreach part,$(CI_FLOW_PARTS),$(call ci_part,$(part),$(CI_FLOW_LANE)) && ) true ) & flow=$$!; \
	( $(foreach part,$(CI_LATER_PARTS),$(call ci_part,$(part),$(CI_LATER_LANE)) && ) true ) & later=$$!; \
	( failed=0; $(call ci_part,ci-r14,$(CI_R14_LANE)) && $(call ci_part,pin-order-fault,$(CI_R14_LANE)) || failed=1; \
	  $(call ci_part,signoff-1_4-function,$(CI_R14_LANE)) || failed=1; exit $$failed ) & release_1_4=$$!; \
	( failed=0; $(foreach part,$(CI_FUNCTION_PARTS),$(call ci_part,$(part),$(CI_FUNCTION_LANE)) || failed=1; ) \
	  exit $$failed ) & functions=$$!; \
	( failed=0; $(foreach part,$(CI_BENCH_PARTS),$(call ci_part,$(part),$(CI_BENCH_LANE)) || failed=1; ) \
	  exit $$failed ) & benches=$$!; \
	wait $$flow || status=1; wait $$later || status=1; wait $$release_1_4 || status=1; \
	wait $$functions || status=1; wait $$benches || status=1; \
	for part in $(CI_PARTS); do \
	    echo "=== $$part"; cat $(CI_LOGS)/$$part.log 2>/dev/null || echo "$$part: not run"; \
	done; \
	printf '%-22s %6d s  exit %d\n' all $$(( $$(date +%s) - ci_start )) $$status >> $(CI_TIMES); \
	echo "=== part times"; cat $(CI_TIMES); \
	parts=$$(grep -c -v '^all ' $(CI_TIMES)); failures=$$(grep -v '^all ' $(CI_TIMES) | grep -c -v 'exit 0$$'); \
	expected=$(words $(CI_PARTS)); \
	echo "ci: $$((parts - failures)) passed, $$((failures + expected - parts)) failed"; \
	exit $$status

#------------------------------------------------------------------------------
# Power-run gate
#------------------------------------------------------------------------------
# The workload, quarter and idle runs on the RTL with the base and the
# patched bench, each dumped at the block's ports over its window exactly
# as release 1.2's power_test rule does, and again in Verilator. Their
# FIGURE lines must equal those of run 36's sign-off bench logs, and the
# sums of their port dumps those of the reference. The ports come from
# release 1.0's synthesis netlist, since every release keeps them.
POWER_GATE_DIR     := build/power_gate
POWER_GATE_CASE    := tests/cases/power_gate
POWER_GATE_RUNS    := workload quarter idle
POWER_GATE_NETLIST ?= $(BASE_DIR)/1_synth.v
RUN36_BUILD        ?= /var/cache/cpich/rel12final

.PHONY: power-gate power-gate-bench power-gate-reference power-gate-fault
power-gate: $(ECO_SRC)/applied $(POWER_GATE_NETLIST)
	rm -rf $(POWER_GATE_DIR)
	status=0; \
	$(MAKE) power-gate-bench GATE_OUT=$(POWER_GATE_DIR)/base || status=1; \
	$(MAKE) power-gate-bench BENCH_ROOT=$(ECO_SRC) GATE_OUT=$(POWER_GATE_DIR)/patched || status=1; \
	python3 scripts/power_gate.py check --reference $(POWER_GATE_CASE)/reference.txt --dir $(POWER_GATE_DIR) \
	    || status=1; \
	exit $$status

# Each run goes in the simulator and in Verilator. A run that fails or
# gives no window leaves no dump, which the check reports as missing.
power-gate-bench:
	@mkdir -p $(GATE_OUT)
	python3 scripts/power_ratios.py top --bench $(BENCH_TOP) --top power_trace --output $(GATE_OUT)/power_trace.sv
	@status=0; \
	for run in $(POWER_GATE_RUNS); do \
	    $(call POWER_GATE_SIM,$$run) > $(GATE_OUT)/$$run.log 2>&1 \
	        || { echo "$$run: run failed"; tail -5 $(GATE_OUT)/$$run.log; status=1; continue; }; \
	    window=$$(python3 scripts/power_ratios.py window $(GATE_OUT)/$$run.log) || { status=1; continue; }; \
	    set -- $$window; \
	    $(call POWER_GATE_SIM,$$run) +dump_from_ns=$$1 +dump_to_ns=$$2 +dump_file=$(GATE_OUT)/$$run.vcd \
	        > $(GATE_OUT)/$${run}_dump.log 2>&1 \
	        || { echo "$$run: dump failed"; tail -5 $(GATE_OUT)/$${run}_dump.log; status=1; continue; }; \
	    python3 scripts/vcd_ports.py --vcd $(GATE_OUT)/$$run.vcd --netlist $(POWER_GATE_NETLIST) \
	        --module $(DESIGN) --scope power_trace.u_bench.dut --output $(GATE_OUT)/$${run}_ports.vcd || status=1; \
	    rm -f $(GATE_OUT)/$$run.vcd; \
	done; \
	$(POWER_GATE_VERILATOR_BUILD) > $(GATE_OUT)/verilator_build.log 2>&1 \
	    || { echo "Verilator build failed"; tail -20 $(GATE_OUT)/verilator_build.log; exit 1; }; \
	for run in $(POWER_GATE_RUNS); do \
	    log=$(GATE_OUT)/$${run}_verilator.log; \
	    $(call POWER_GATE_VERILATOR,$$run) > $$log 2>&1 || { echo "$$run: Verilator run failed"; status=1; continue; }; \
	    window=$$(python3 scripts/power_ratios.py window $$log) || { status=1; continue; }; \
	    set -- $$window; \
	    $(call POWER_GATE_VERILATOR,$$run) +dump_from_ns=$$1 +dump_to_ns=$$2 +dump_file=$(GATE_OUT)/$$run.vcd \
	        > $(GATE_OUT)/$${run}_verilator_dump.log 2>&1 || { echo "$$run: Verilator dump failed"; status=1; continue; }; \
	    python3 scripts/power_gate.py verilator-ports --vcd $(GATE_OUT)/$$run.vcd --netlist $(POWER_GATE_NETLIST) \
	        --module $(DESIGN) --scope power_trace.u_bench.dut --output $(GATE_OUT)/$${run}_verilator_ports.vcd \
	        || status=1; \
	    rm -f $(GATE_OUT)/$$run.vcd; \
	done; \
	exit $$status

# The reference holds run 36's FIGURE lines and its one port dump (release
# 1.2's workload run), and the sums of the other five dumps from a gate run
# of a bench equal to run 36's, which must match run 36 wherever run 36 has
# the item.
power-gate-reference: $(ECO_SRC)/applied $(POWER_GATE_NETLIST)
	rm -rf $(POWER_GATE_DIR)
	$(MAKE) power-gate-bench GATE_OUT=$(POWER_GATE_DIR)/base
	$(MAKE) power-gate-bench BENCH_ROOT=$(ECO_SRC) GATE_OUT=$(POWER_GATE_DIR)/patched
	python3 scripts/power_gate.py reference --run36 $(RUN36_BUILD) --dir $(POWER_GATE_DIR) \
	    --output $(POWER_GATE_CASE)/reference.txt

# The gate must fail on a scratch copy of the base bench with one more
# random draw, in the AXI4-Lite noise or in the test's process, and on a
# copy of the last gate run's folder that lacks a dump.
POWER_FAULT_DIR     := build/power_gate_fault
POWER_FAULT_PATCHES := extra_draw_noise extra_draw_test
power-gate-fault: $(POWER_GATE_NETLIST)
	rm -rf $(POWER_FAULT_DIR)
	@status=0; \
	for fault in $(POWER_FAULT_PATCHES); do \
	    mkdir -p $(POWER_FAULT_DIR)/$$fault/src; \
	    cp -r rtl tb sim $(POWER_FAULT_DIR)/$$fault/src/; \
	    patch -p1 -s -d $(POWER_FAULT_DIR)/$$fault/src < $(POWER_GATE_CASE)/$$fault.patch || exit 1; \
	    $(MAKE) power-gate-bench BENCH_ROOT=$(POWER_FAULT_DIR)/$$fault/src GATE_OUT=$(POWER_FAULT_DIR)/$$fault/base; \
	    verdict=0; \
	    python3 scripts/power_gate.py check --reference $(POWER_GATE_CASE)/reference.txt --dir $(POWER_FAULT_DIR)/$$fault \
	        --benches base > $(POWER_FAULT_DIR)/$$fault.txt || verdict=$$?; \
	    grep -E '^DIFF|^MISSING|power_gate:' $(POWER_FAULT_DIR)/$$fault.txt; \
	    if [ $$verdict -eq 1 ] && grep -q '^DIFF ' $(POWER_FAULT_DIR)/$$fault.txt; then \
	        echo "power-gate-fault: $$fault caught"; \
	    else \
	        echo "power-gate-fault: FAIL, the gate passed a bench with $$fault"; status=1; \
	    fi; \
	done; \
	mkdir -p $(POWER_FAULT_DIR)/lacking; \
	cp -r $(POWER_GATE_DIR)/base $(POWER_FAULT_DIR)/lacking/ || exit 1; \
	rm $(POWER_FAULT_DIR)/lacking/base/idle_ports.vcd; \
	verdict=0; \
	python3 scripts/power_gate.py check --reference $(POWER_GATE_CASE)/reference.txt --dir $(POWER_FAULT_DIR)/lacking \
	    --benches base > $(POWER_FAULT_DIR)/lacking.txt || verdict=$$?; \
	if grep '^MISSING' $(POWER_FAULT_DIR)/lacking.txt && [ $$verdict -eq 1 ]; then \
	    echo "power-gate-fault: missing dump caught"; \
	else \
	    echo "power-gate-fault: FAIL, the gate passed without the idle dump"; status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

SHELL := /bin/bash

#------------------------------------------------------------------------------
# Release 1.1: functional ECO on release 1.0's routed layout
#------------------------------------------------------------------------------
# The base stays as released. The patches in eco/ go to a copy of the RTL,
# bench, model and cases, whose synthesis gives the changed registers'
# cones, and the ECO stage brings them into the released database.
ECO_STAMPS    := $(ECO_DIR)/stamps
ECO_PATCHES   := eco/rtl.patch eco/tests.patch
ECO_COPIED    := rtl tb model sim tests/cases
ECO_RTL_FILES  = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(shell python3 flow/rtl_files.py rtl))
ECO_LIBERTY    = $(call flow_value,[join [concat [corner_libraries ss] $$macro_libraries] " "])

# Registers of the patch that stay on the free clock with a hold
# multiplexer, as the released IRQ_ENABLE flops do
ECO_UNGATED   := u_lite_regs.irq_enable* u_lite_regs.capture_irq_enable

.PHONY: eco1 eco1-src eco1-synth eco1-points eco1-layout eco1-views eco1-scope eco1-checks eco1-signoff
eco_timed = mkdir -p $(ECO_DIR); start=$$(date +%s); \
	$(2) 2>&1 | tee $(ECO_DIR)/$(3); status=$${PIPESTATUS[0]}; \
	printf '%-12s %6d s  exit %d\n' $(1) $$(( $$(date +%s) - start )) $$status >> $(ECO_DIR)/stage_times.txt; \
	test $$status -eq 0

# Patched copy
$(ECO_STAMPS)/src: $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort) $(ECO_PATCHES) FORCE
	+$(call write_stamp,cp -r $(ECO_COPIED); patch -p1 $(ECO_PATCHES))

eco1-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model sim $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@

# Synthesis of the copy
$(ECO_STAMPS)/synth: $(ECO_SRC)/applied $(SETUP) $(SDC) $(SYNTH_TOOL_FILES) $(SYNTH_ECO_TOOL_FILES) FORCE
	+$(call write_stamp,ECO_UNGATED='$(ECO_UNGATED)' $(SYNTH_ECO_RUN) $(ECO_RTL_FILES))

eco1-synth: $(ECO_DIR)/1_synth.v
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth
	$(call eco_timed,eco1-synth,ECO_UNGATED='$(ECO_UNGATED)' $(SYNTH_ECO_RUN) $(ECO_DIR) $(ECO_RTL_FILES),1_synth.log)

# The registers whose next state the patch changes, by comparing the two
# syntheses register by register, and their cones as an edit list
$(ECO_STAMPS)/points: $(ECO_DIR)/1_synth.v $(BASE_DIR)/1_synth.v flow/eco_cones.py $(POINTS_TOOL_FILES) FORCE
	+$(call write_stamp,$(POINTS_RUN))

eco1-points: $(ECO_DIR)/changed_points.txt
$(ECO_DIR)/changed_points.txt: $(ECO_STAMPS)/points
	python3 flow/eco_cones.py pad --base $(BASE_DIR)/1_synth.v --patched $(ECO_DIR)/1_synth.v \
	    --liberty $(ECO_LIBERTY) --padded $(ECO_DIR)/base_padded.v
	$(POINTS_RUN) $(ECO_DIR)/points $(ECO_DIR)/base_padded.v $(ECO_DIR)/1_synth.v $@
	python3 flow/eco_cones.py cones --base $(BASE_DIR)/1_synth.v --patched $(ECO_DIR)/1_synth.v \
	    --liberty $(ECO_LIBERTY) --points $@ --edits $(ECO_DIR)/eco_edits.tcl --report $(ECO_DIR)/eco_cones.txt
$(addprefix $(ECO_DIR)/,base_padded.v eco_edits.tcl eco_cones.txt): $(ECO_DIR)/changed_points.txt

# Files that the ECO stage writes with its DEF
$(addprefix $(ECO_DIR)/,6_final.odb 6_final.v 6_final.spef reports/6_final_summary.txt): $(ECO_DIR)/6_final.def

# The ECO stage on the released routed database
$(ECO_STAMPS)/functional_eco: $(ECO_DIR)/eco_edits.tcl $(addprefix $(BASE_DIR)/,6_final.def 6_final.odb 6_final.spef) \
        $(SETUP) $(SDC) flow/functional_eco.tcl flow/eco_settings.tcl flow/clock_report.tcl $(PNR_TOOL_FILES) FORCE
	+$(call write_stamp,$(PNR_RUN))

eco1: $(ECO_DIR)/6_final.def
$(ECO_DIR)/6_final.def: $(ECO_STAMPS)/functional_eco
	$(call eco_timed,eco1,BUILD_DIR=$(ECO_DIR) ECO_BASE_DIR=$(BASE_DIR) ECO_EDITS=$(ECO_DIR)/eco_edits.tcl \
	    $(PNR_RUN) flow/functional_eco.tcl,6_eco1.log)

ifndef ECO_BUILD
# The ECO's GDS and views, by the rules above on its own folder
eco1-layout: $(ECO_DIR)/6_final.def
	$(MAKE) BUILD_DIR=$(ECO_DIR) gds views

# The ECO's LEF and Liberty are committed next to release 1.0's.
eco1-views: eco1-layout
	$(MAKE) BUILD_DIR=$(ECO_DIR) VIEW_NAME=$(DESIGN)_eco1 release-views

# The scope of the change: the ECO's final netlist against release 1.0's
# synthesis, which sign-off proved equal to release 1.0's routed netlist
# and the equivalence check to its RTL, padded with the patch's new
# register. It must differ at the compare points that eco/scope_points.txt
# lists, and at no other.
$(ECO_STAMPS)/scope: $(ECO_DIR)/6_final.v $(ECO_DIR)/base_padded.v $(POINTS_TOOL_FILES) FORCE
	+$(call write_stamp,$(POINTS_RUN))

$(ECO_DIR)/scope_points.txt: $(ECO_STAMPS)/scope
	$(POINTS_RUN) $(ECO_DIR)/scope $(ECO_DIR)/base_padded.v $(ECO_DIR)/6_final.v $@

# A failure of the finder is a failure of the check, with its own line.
eco1-scope:
	@if ! $(MAKE) --no-print-directory $(ECO_DIR)/scope_points.txt; then \
	    echo "eco1-scope: FAIL, no complete list of the compare points that differ"; exit 1; \
	elif diff eco/scope_points.txt $(ECO_DIR)/scope_points.txt; then \
	    echo "eco1-scope: PASS, the ECO differs from release 1.0 at the $$(wc -l < $(ECO_DIR)/scope_points.txt) listed compare points alone"; \
	else \
	    echo "eco1-scope: FAIL, the compare points that differ are not those of eco/scope_points.txt"; exit 1; \
	fi

# The finder's repeatability: ten runs at 1, 4 and 8 threads on release
# 1.1's netlists and on release 1.2's, each also with a planted register
.PHONY: finder-record
finder-record: $(ECO_DIR)/base_padded.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final.v
	test -f $(R12_DIR)/6_final.v
	python3 scripts/finder_record.py --run "$(POINTS_RUN)" --threads-env $(POINTS_THREADS_ENV) --planted tests/cases/finder/planted_register.txt \
	    --input release_1.1_synthesis $(ECO_DIR)/base_padded.v $(ECO_DIR)/1_synth.v eco/scope_points.txt \
	    --input release_1.1_final $(ECO_DIR)/base_padded.v $(ECO_DIR)/6_final.v eco/scope_points.txt \
	    --input release_1.2_final $(R12_DIR)/1_synth.v $(R12_DIR)/6_final.v - \
	    --runs 10 --threads 1 4 8 --jobs 3 --work $(BUILD_DIR)/finder --output $(BUILD_DIR)/finder_record.txt

# Every own check on the ECO's layout. A failing one does not hide the
# ones after it.
ECO_CHECKS := check check-route check-clocks equivalence checks views-check memory-paths bench-random-start xcheck
eco1-checks: eco1-layout
	status=0; \
	$(MAKE) eco1-scope || status=1; \
	for check in $(ECO_CHECKS); do $(MAKE) BUILD_DIR=$(ECO_DIR) $$check || status=1; done; \
	exit $$status
endif


#------------------------------------------------------------------------------
# Release 1.2: release 1.1's function implemented again
#------------------------------------------------------------------------------
# Release 1.2 runs the stage rules above on its own folder. Its pins are
# release 1.1's, read from that layout into a committed table.
.PHONY: pin-table pin-order pin-order-fault r12-route r12-layout r12-views r12-checks
pin-table: $(ECO_DIR)/6_final.def
	python3 scripts/pin_table.py --def $< --output $(R12_FLOW)/pins.tcl \
	    --title "pins.tcl : release 1.1's pins, generated by make pin-table"

# Release 1.4's pins keep release 1.1's order on each edge, read from the
# same table.
pin-order: $(R12_FLOW)/pins.tcl scripts/pin_order.py
	python3 scripts/pin_order.py write --table $< --output flow/release_1_4/pin_order.txt \
	    --title "pin_order.txt : release 1.1's pin order, generated by make pin-order"

# The order check must fail on an order with two pins swapped.
pin-order-fault: $(R14_DIR)/4_cts.def
	@status=0; \
	python3 scripts/pin_order.py check --order tests/cases/pin_order/swapped.txt --def $< || status=$$?; \
	if [ $$status -eq 1 ]; then echo "pin-order-fault: swapped pins caught"; \
	else echo "pin-order-fault: FAIL, exit $$status on swapped pins"; exit 1; fi

ifneq ($(R12_BUILD)$(R13_BUILD)$(R14_BUILD),)
# The layout tool prices the power of the workload's port activity, from a
# run of the bench on the RTL over the window that it prints.
$(STAMPS)/power_test: $(RTL_READY) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BUILD_DIR)/1_synth.v \
                      scripts/power_ratios.py scripts/vcd_ports.py FORCE
	+$(call write_stamp,$(POWER_TEST_RUN) $(POWER_TEST_SIM))

$(POWER_TEST_VCD): $(STAMPS)/power_test
	@mkdir -p $(POWER_TEST_DIR)
	$(POWER_TEST_RUN)
	$(POWER_TEST_SIM) > $(POWER_TEST_DIR)/run.log 2>&1 || { tail -20 $(POWER_TEST_DIR)/run.log; exit 1; }
	window=$$(python3 scripts/power_ratios.py window $(POWER_TEST_DIR)/run.log) && set -- $$window && \
	$(POWER_TEST_SIM) +dump_from_ns=$$1 +dump_to_ns=$$2 +dump_file=$(POWER_TEST_DIR)/workload.vcd \
	    > $(POWER_TEST_DIR)/dump.log 2>&1 || { tail -20 $(POWER_TEST_DIR)/dump.log; exit 1; }
	python3 scripts/vcd_ports.py --vcd $(POWER_TEST_DIR)/workload.vcd --netlist $(BUILD_DIR)/1_synth.v \
	    --module $(DESIGN) --scope power_trace.u_bench.dut --output $@
	rm $(POWER_TEST_DIR)/workload.vcd
else
# The patched copy comes first, since the bench's file lists are read from it.
r12-route:
	$(MAKE) eco1-src
	$(MAKE) BUILD_DIR=$(R12_DIR) route

r12-layout:
	$(MAKE) eco1-src
	$(MAKE) BUILD_DIR=$(R12_DIR) gds views

r12-views: r12-layout
	$(MAKE) BUILD_DIR=$(R12_DIR) VIEW_NAME=$(DESIGN)_1_2 release-views

# Every own check on release 1.2's layout. A failing one does not hide the
# ones after it.
R12_CHECKS := check check-route check-clocks equivalence checks views-check memory-paths bench-random-start xcheck
r12-checks: r12-layout
	status=0; \
	for check in $(R12_CHECKS); do $(MAKE) BUILD_DIR=$(R12_DIR) $$check || status=1; done; \
	exit $$status
endif


#------------------------------------------------------------------------------
# Release 1.3: release 1.1's function at 1.5 GHz
#------------------------------------------------------------------------------
# Release 1.3 runs the stage rules above on its own folder, from release
# 1.1's patched copy with release 1.3's RTL and bench patches on top. Its
# pins are release 1.1's, from release 1.2's committed table.
R13_STAMPS  := $(R13_DIR)/stamps
R13_PATCHES := $(ECO_PATCHES) eco/rtl_1_3.patch eco/tests_1_3.patch

.PHONY: r13-src r13-route r13-layout r13-views r13-checks
$(R13_STAMPS)/src: $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort) $(R13_PATCHES) FORCE
	+$(call write_stamp,cp -r $(ECO_COPIED); patch -p1 $(R13_PATCHES))

r13-src: $(R13_SRC)/applied
$(R13_SRC)/applied: $(R13_STAMPS)/src
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)/tests
	cp -r rtl tb model sim $(R13_SRC)/
	cp -r tests/cases $(R13_SRC)/tests/
	for patch in $(R13_PATCHES); do patch -p1 -s -d $(R13_SRC) < $$patch || exit 1; done
	cp $< $@

ifndef R13_BUILD
r13-route: $(R13_SRC)/applied
	$(MAKE) BUILD_DIR=$(R13_DIR) route

r13-layout: $(R13_SRC)/applied
	$(MAKE) BUILD_DIR=$(R13_DIR) gds views

r13-views: r13-layout
	$(MAKE) BUILD_DIR=$(R13_DIR) VIEW_NAME=$(DESIGN)_1_3 release-views

# Every own check on release 1.3's layout. A failing one does not hide the
# ones after it.
R13_CHECKS := check check-route check-clocks equivalence checks views-check memory-paths bench-random-start xcheck
r13-checks: r13-layout
	status=0; \
	for check in $(R13_CHECKS); do $(MAKE) BUILD_DIR=$(R13_DIR) $$check || status=1; done; \
	exit $$status
endif


#------------------------------------------------------------------------------
# Release 1.4: release 1.1's function with six lanes
#------------------------------------------------------------------------------
# Release 1.4 runs the stage rules above on its own folder, from release
# 1.1's patched copy with release 1.4's RTL and bench patches on top, on
# its own outline and pins.
R14_STAMPS  := $(R14_DIR)/stamps
R14_PATCHES := $(ECO_PATCHES) eco/rtl_1_4.patch eco/tests_1_4.patch

.PHONY: r14-src r14-route r14-layout r14-views r14-checks
$(R14_STAMPS)/src: $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort) $(R14_PATCHES) FORCE
	+$(call write_stamp,cp -r $(ECO_COPIED); patch -p1 $(R14_PATCHES))

r14-src: $(R14_SRC)/applied
$(R14_SRC)/applied: $(R14_STAMPS)/src
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)/tests
	cp -r rtl tb model sim $(R14_SRC)/
	cp -r tests/cases $(R14_SRC)/tests/
	for patch in $(R14_PATCHES); do patch -p1 -s -d $(R14_SRC) < $$patch || exit 1; done
	cp $< $@

ifndef R14_BUILD
r14-route: $(R14_SRC)/applied
	$(MAKE) BUILD_DIR=$(R14_DIR) route

r14-layout: $(R14_SRC)/applied
	$(MAKE) BUILD_DIR=$(R14_DIR) gds views

r14-views: r14-layout
	$(MAKE) BUILD_DIR=$(R14_DIR) VIEW_NAME=$(DESIGN)_1_4 release-views

# Power by unit of the placed layout at full load, from the workload run on
# its netlist. The clocks are ideal, so the tree's power is left out.
R14_PLACE_DEF    ?= $(R14_DIR)/3_place.def
R14_PLACE_CHECKS ?= $(R14_DIR)/place_checks
.PHONY: r14-place-power
r14-place-power: $(R14_SRC)/applied
	$(MAKE) BUILD_DIR=$(R14_DIR) CHECKS_DIR=$(R14_PLACE_CHECKS) LAYOUT_DEF=$(R14_PLACE_DEF) \
	    FINAL_TCL=$(R14_FLOW)/place_netlist.tcl POWER_TCL=$(R14_FLOW)/power_place.tcl \
	    BREAKDOWN_RUN=workload power_breakdown
	cat $(R14_PLACE_CHECKS)/power/workload_breakdown.rst

# Worst setup and hold slack at each interface's ports, at SS and FF in
# both modes, for the integration notes
.PHONY: r14-port-slack
r14-port-slack: r14-layout
	status=0; \
	for mode in func shift; do for corner in ss ff; do \
	    report=$(R14_DIR)/checks/port_slack_$${mode}_$$corner.txt; mkdir -p $(R14_DIR)/checks; \
	    BUILD_DIR=$(R14_DIR) SLACK_CORNER=$$corner SLACK_MODE=$$mode SLACK_REPORT=$$report \
	        $(CHECK_PNR) $(R14_FLOW)/port_slack.tcl > $$report.log 2>&1 || { tail -5 $$report.log; status=1; }; \
	    echo "--- $$mode $$corner"; cat $$report || status=1; \
	done; done; \
	exit $$status

# Every own check on release 1.4's layout. A failing one does not hide the
# ones after it.
R14_CHECKS := check check-route check-clocks equivalence checks views-check memory-paths bench-random-start xcheck
r14-checks: r14-layout
	status=0; \
	for check in $(R14_CHECKS); do $(MAKE) BUILD_DIR=$(R14_DIR) $$check || status=1; done; \
	exit $$status
endif


#------------------------------------------------------------------------------
# Release 1.3's account, the port comparisons of releases 1.3 and 1.4,
# release 1.4's bench at every lane count, and the stream ports under rst_n
# before and after their mend
#------------------------------------------------------------------------------
include mk/release_1_3_account.mk
include mk/port_compare.mk
include mk/port_compare_1_4.mk
include mk/bench_lanes.mk
include mk/reset_traffic.mk
