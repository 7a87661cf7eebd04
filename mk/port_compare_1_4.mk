#==============================================================================
# port_compare_1_4.mk : six-lane release 1.1 and release 1.4 RTL, port by port
#==============================================================================

# Every run of release 1.1's bench list goes on release 1.1's RTL with only
# LANES set to 6 and on release 1.4's, at 740.7 ps, with the block's ports
# dumped over the whole run, and each pair of dumps must be equal event by
# event. The six-lane copy is release 1.4's patch cut down to its first
# file, the package, which sets LANES alone, with release 1.4's bench
# patch, so that both sides run the same bench. It also takes the mend of
# s_axis_tready and m_axis_tvalid under rst_n that release 1.4 carries, as
# the reverse of the stream fault's patch, because the bench's port check
# fails the resets run on release 1.1's ports. The dumps must then be equal
# without the reset-edge allowance of port_compare.mk.
PORT_COMPARE_1_4_DIR := build/port_compare_1_4
SIX_LANES_DIR        := $(R14_DIR)/six_lanes
SIX_LANES_SRC        := $(SIX_LANES_DIR)/src
STREAM_MEND_REVERSED := tests/cases/reset_traffic/unmended.patch

.PHONY: port-compare-1_4 port-compare-1_4-fault port-compare-1_4-edge-fault six-lanes-src
six-lanes-src: $(SIX_LANES_SRC)/applied
$(SIX_LANES_SRC)/applied: $(ECO_SRC)/applied eco/rtl_1_4.patch eco/tests_1_4.patch $(STREAM_MEND_REVERSED)
	rm -rf $(SIX_LANES_SRC)
	mkdir -p $(SIX_LANES_DIR)
	cp -r $(ECO_SRC) $(SIX_LANES_SRC)
	python3 scripts/patch_files.py --patch eco/rtl_1_4.patch --only rtl/cpich_pkg.sv > $(SIX_LANES_DIR)/lanes.patch
	patch -p1 -s -d $(SIX_LANES_SRC) < $(SIX_LANES_DIR)/lanes.patch
	patch -R -p1 -s -d $(SIX_LANES_SRC) < $(STREAM_MEND_REVERSED)
	patch -p1 -s -d $(SIX_LANES_SRC) < eco/tests_1_4.patch
	grep -q 'localparam int LANES *= 6;' $(SIX_LANES_SRC)/rtl/cpich_pkg.sv
	cp $(ECO_SRC)/applied $@

# Both sides run release 1.1's run list, as in port_compare.mk.
port_compare_1_4 = status=0; \
	for side in release_1_1_six_lanes:$(SIX_LANES_SRC) release_1_4:$(2); do \
	    $(MAKE) --no-print-directory -k -j $(PORT_COMPARE_JOBS) port-dumps CHECK_JOBS=1 PORT_COMPARE_PERIOD=0.7407 \
	        BENCH_ROOT=$${side\#*:} PORT_OUT=$(1)/$${side%%:*} || status=1; \
	done; \
	python3 scripts/port_compare.py --runs $(PORT_COMPARE_RUNS) --first $(1)/release_1_1_six_lanes \
	    --second $(1)/release_1_4 --first-label "release 1.1, six lanes" --second-label "release 1.4" \
	    || status=$$?; \
	exit $$status

port-compare-1_4: $(SIX_LANES_SRC)/applied $(R14_SRC)/applied
	rm -rf $(PORT_COMPARE_1_4_DIR)
	@$(call port_compare_1_4,$(PORT_COMPARE_1_4_DIR),$(R14_SRC))

#------------------------------------------------------------------------------
# Faults
#------------------------------------------------------------------------------
# The faults of port_compare.mk on a scratch copy of release 1.4
PORT_FAULT_1_4_DIR      := build/port_compare_1_4_fault
PORT_EDGE_FAULT_1_4_DIR := build/port_compare_1_4_edge_fault

port-compare-1_4-fault: $(SIX_LANES_SRC)/applied $(R14_SRC)/applied
	$(call port_fault,$@,$(PORT_FAULT_1_4_DIR),$(R14_SRC),moved_event.patch,port_compare_1_4,a moved event)

port-compare-1_4-edge-fault: $(SIX_LANES_SRC)/applied $(R14_SRC)/applied
	$(call port_fault,$@,$(PORT_EDGE_FAULT_1_4_DIR),$(R14_SRC),ready_before_edge.patch,port_compare_1_4,an early fall)
