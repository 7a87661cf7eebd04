#==============================================================================
# release_1_3_account.mk : what-if timing and memory pins for release 1.3
#==============================================================================

# Routed, extracted layouts to time, as name=folder. Each folder holds
# 6_final.odb and 6_final.spef and is only read.
WHATIF_LAYOUTS ?= release_1_1=build/cpich_meas_eco1 release_1_2=build/cpich_meas_1_2
WHATIF_MODES   ?= func shift
WHATIF_DIR     ?= build/whatif
WHATIF_CPUS    ?= 0-3
WHATIF_THREADS ?= 4

.PHONY: whatif whatif-fault memory-pins memory-trace

#------------------------------------------------------------------------------
# What-if timing by path class
#------------------------------------------------------------------------------
# Every layout in both modes of release 1.3, setup at ss and hold at ff.
# Any session that fails, or any endpoint line that the classifier cannot
# place, fails the target.
whatif:
	@mkdir -p $(WHATIF_DIR)
	status=0; tables=""; \
	for pair in $(WHATIF_LAYOUTS); do \
	    name=$${pair%%=*}; folder=$${pair#*=}; \
	    for mode in $(WHATIF_MODES); do \
	        for corner in ss ff; do \
	            table=$(WHATIF_DIR)/$${name}_$${mode}_$$corner.txt; \
	            WHATIF_LAYOUT=$$folder WHATIF_SDC=constraints/$(DESIGN)_1_3_$$mode.sdc WHATIF_CORNER=$$corner \
	            WHATIF_OUTPUT=$$table WHATIF_CROSSING=$${table%.txt}_crossing.txt \
	                $(WHATIF_PNR) flow/release_1_3/whatif_timing.tcl > $${table%.txt}.log 2>&1 \
	                || { tail -5 $${table%.txt}.log; status=1; }; \
	            tables="$$tables $$table"; \
	        done; \
	    done; \
	done; \
	python3 scripts/path_classes.py $$tables > $(WHATIF_DIR)/path_classes.txt || status=1; \
	cat $(WHATIF_DIR)/path_classes.txt; \
	exit $$status

# The classifier must stop on an endpoint outside every unit.
whatif-fault:
	@mkdir -p $(dir $(WHATIF_DIR)); \
	if python3 scripts/path_classes.py tests/cases/path_classes/unclassified.txt > /dev/null 2> $(WHATIF_DIR)-fault.txt; then \
	    echo "whatif-fault: FAIL, an unclassified endpoint was accepted"; exit 1; \
	fi; \
	grep -q 'unclassified: .*u_outside' $(WHATIF_DIR)-fault.txt \
	    || { cat $(WHATIF_DIR)-fault.txt; echo "whatif-fault: FAIL, wrong reason"; exit 1; }; \
	echo "whatif-fault: PASS, the unclassified endpoint stopped the classifier"

#------------------------------------------------------------------------------
# Memory pins
#------------------------------------------------------------------------------
# Functional mode at release 1.2's period (740.7 ps) and at release 1.3's
# (666.6 ps), setup at ss and hold at ff, on each layout's own parasitics.
MEMORY_DIR  ?= build/memory_pins
MEMORY_SDCS ?= 1_2=constraints/$(DESIGN)_func.sdc 1_3=constraints/$(DESIGN)_1_3_func.sdc

memory-pins:
	@mkdir -p $(MEMORY_DIR)
	status=0; \
	for pair in $(WHATIF_LAYOUTS); do \
	    name=$${pair%%=*}; folder=$${pair#*=}; \
	    for constraints in $(MEMORY_SDCS); do \
	        period=$${constraints%%=*}; sdc=$${constraints#*=}; \
	        for corner in ss ff; do \
	            summary=$(MEMORY_DIR)/$${name}_at_$${period}_$$corner.txt; \
	            MEMORY_LAYOUT=$$folder MEMORY_SDC=$$sdc MEMORY_CORNER=$$corner MEMORY_OUTPUT=$$summary \
	            MEMORY_DETAIL=$${summary%.txt}_paths.txt \
	                $(WHATIF_PNR) flow/release_1_3/memory_pins.tcl > $${summary%.txt}.log 2>&1 \
	                || { tail -5 $${summary%.txt}.log; status=1; }; \
	            echo "$$name at $$period, $$corner"; cat $$summary || status=1; \
	        done; \
	    done; \
	done; \
	exit $$status

# Sign-off extracts the final DEF again. Timing a layout on those
# parasitics in the same session shows how much of a difference between
# the two comes from the extraction, as name=spef pairs.
MEMORY_TRACE ?= release_1_1=build/signoff-eco1-full/parasitics/SS.spef \
                release_1_2=build/signoff-1_2-full/parasitics/SS.spef

memory-trace:
	@mkdir -p $(MEMORY_DIR)
	status=0; \
	for pair in $(MEMORY_TRACE); do \
	    name=$${pair%%=*}; spef=$${pair#*=}; \
	    folder=$$(for layout in $(WHATIF_LAYOUTS); do [ "$${layout%%=*}" = "$$name" ] && echo $${layout#*=}; done); \
	    [ -n "$$folder" ] || { echo "memory-trace: no layout named $$name"; exit 1; }; \
	    for corner in ss ff; do \
	        summary=$(MEMORY_DIR)/$${name}_signoff_spef_$$corner.txt; \
	        MEMORY_LAYOUT=$$folder MEMORY_SPEF=$$spef MEMORY_SDC=constraints/$(DESIGN)_func.sdc \
	        MEMORY_CORNER=$$corner MEMORY_OUTPUT=$$summary MEMORY_DETAIL=$${summary%.txt}_paths.txt \
	            $(WHATIF_PNR) flow/release_1_3/memory_pins.tcl > $${summary%.txt}.log 2>&1 \
	            || { tail -5 $${summary%.txt}.log; status=1; }; \
	        echo "$$name on $$spef, $$corner"; cat $$summary || status=1; \
	    done; \
	done; \
	exit $$status
