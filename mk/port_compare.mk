#==============================================================================
# port_compare.mk : release 1.1 and release 1.3 RTL, port by port
#==============================================================================

# Every run of release 1.1's bench list goes on release 1.1's RTL and on
# release 1.3's at release 1.3's period, with the block's ports dumped over
# the whole run, and each pair of dumps must be equal event by event but
# for the reset edge below.
PORT_COMPARE_DIR    := build/port_compare
PORT_COMPARE_CASE   := tests/cases/port_compare
PORT_COMPARE_PERIOD := 0.6666
PORT_COMPARE_JOBS   ?= 4
PORT_COMPARE_RUNS   := $(ECO_SRC)/tb/runs.txt

# The dump top ends a run at dump_to_ns, so that is set far beyond the
# longest watchdog (500,000 cycles), and each run ends on the bench's own
# finish.
PORT_DUMP_END_NS := 10000000

# Release 1.3 clears s_axis_tready and m_axis_tvalid at the clk edge that
# first samples rst_n low, one edge before release 1.1 does. The
# comparison accepts exactly that cycle on those two ports, with the later
# copy low where release 1.1 is high or unknown (the first edge of a run
# samples rst_n low), and lists each case it accepts.
PORT_RESET_EDGE := --reset-edge s_axis_tready m_axis_tvalid

.PHONY: port-compare port-compare-fault port-compare-edge-fault port-compare-cases port-dumps

# Release 1.3's side is release 1.1's copy with release 1.3's RTL patch
# alone, so that both sides run release 1.1's bench. Release 1.3's bench
# patch adds processes, which moves the random stimulus of other runs.
R13_COMPARE_SRC := $(R13_DIR)/compare/src

$(R13_COMPARE_SRC)/applied: $(ECO_SRC)/applied eco/rtl_1_3.patch
	rm -rf $(R13_COMPARE_SRC)
	mkdir -p $(dir $(R13_COMPARE_SRC))
	cp -r $(ECO_SRC) $(R13_COMPARE_SRC)
	patch -p1 -s -d $(R13_COMPARE_SRC) < eco/rtl_1_3.patch
	cp $(ECO_SRC)/applied $@

# Each copy's runs go up to four at a time, one simulator thread each. A
# run that fails still leaves its log and exit status for the comparison.
port_compare = status=0; \
	for side in release_1_1:$(ECO_SRC) release_1_3:$(2); do \
	    $(MAKE) --no-print-directory -k -j $(PORT_COMPARE_JOBS) port-dumps CHECK_JOBS=1 \
	        BENCH_ROOT=$${side\#*:} PORT_OUT=$(1)/$${side%%:*} || status=1; \
	done; \
	python3 scripts/port_compare.py --runs $(PORT_COMPARE_RUNS) --first $(1)/release_1_1 --second $(1)/release_1_3 \
	    --first-label "release 1.1" --second-label "release 1.3" $(PORT_RESET_EDGE) || status=$$?; \
	exit $$status

port-compare: $(ECO_SRC)/applied $(R13_COMPARE_SRC)/applied
	rm -rf $(PORT_COMPARE_DIR)
	@$(call port_compare,$(PORT_COMPARE_DIR),$(R13_COMPARE_SRC))

#------------------------------------------------------------------------------
# Faults
#------------------------------------------------------------------------------
# Each fault is a patch on a scratch copy of the later release, and the
# comparison must report DIFF and fail on it. moved_event.patch makes
# s_axis_tready rise one clk cycle late after each reset.
# ready_before_edge.patch drops s_axis_tready with the rst_n pin, half a
# cycle before the edge that samples it, outside the reset-edge cycle.
# Called with the target, the folder, the release's copy, the patch, the
# comparison and the fault's name.
define port_fault
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(3) $(2)/src
	patch -p1 -s -d $(2)/src < $(PORT_COMPARE_CASE)/$(4)
	@verdict=0; \
	($(call $(5),$(2),$(2)/src)) > $(2)/compare.txt || verdict=$$?; \
	cat $(2)/compare.txt; \
	if [ $$verdict -ne 0 ] && grep -q '^DIFF ' $(2)/compare.txt; then \
	    echo "$(1): $(6) caught"; \
	else \
	    echo "$(1): FAIL, the comparison passed a copy with $(6)"; exit 1; \
	fi
endef

PORT_FAULT_DIR      := build/port_compare_fault
PORT_EDGE_FAULT_DIR := build/port_compare_edge_fault

port-compare-fault: $(ECO_SRC)/applied $(R13_COMPARE_SRC)/applied
	$(call port_fault,$@,$(PORT_FAULT_DIR),$(R13_COMPARE_SRC),moved_event.patch,port_compare,a moved event)

port-compare-edge-fault: $(ECO_SRC)/applied $(R13_COMPARE_SRC)/applied
	$(call port_fault,$@,$(PORT_EDGE_FAULT_DIR),$(R13_COMPARE_SRC),ready_before_edge.patch,port_compare,an early fall)

#------------------------------------------------------------------------------
# Cases of the reset edge
#------------------------------------------------------------------------------
# Hand-written dump pairs of one clk and rst_n timeline, each run with a
# passing log, must give the committed output word for word.
PORT_EDGE_CASES     := $(PORT_COMPARE_CASE)/reset_edge
PORT_EDGE_CASES_DIR := build/port_compare_cases

port-compare-cases:
	rm -rf $(PORT_EDGE_CASES_DIR)
	for side in first second; do \
	    mkdir -p $(PORT_EDGE_CASES_DIR)/$$side; \
	    cp $(PORT_EDGE_CASES)/$$side/*_ports.vcd $(PORT_EDGE_CASES_DIR)/$$side/; \
	    for name in $$(sed -n 's/^+test=//p' $(PORT_EDGE_CASES)/runs.txt); do \
	        echo "BENCH PASS" > $(PORT_EDGE_CASES_DIR)/$$side/$$name.log; \
	        echo 0 > $(PORT_EDGE_CASES_DIR)/$$side/$$name.exit; \
	    done; \
	done
	@status=0; \
	python3 scripts/port_compare.py --runs $(PORT_EDGE_CASES)/runs.txt --first $(PORT_EDGE_CASES_DIR)/first \
	    --second $(PORT_EDGE_CASES_DIR)/second $(PORT_RESET_EDGE) > $(PORT_EDGE_CASES_DIR)/compare.txt || status=$$?; \
	cat $(PORT_EDGE_CASES_DIR)/compare.txt; \
	if [ $$status -eq 1 ] && diff $(PORT_EDGE_CASES)/expected.txt $(PORT_EDGE_CASES_DIR)/compare.txt; then \
	    echo "port-compare-cases: $$(grep -c . $(PORT_EDGE_CASES)/runs.txt) cases as expected"; \
	else \
	    echo "port-compare-cases: FAIL, exit $$status or the output above differs from the expected"; exit 1; \
	fi

#------------------------------------------------------------------------------
# Runs of one copy
#------------------------------------------------------------------------------
# Called with BENCH_ROOT (the copy) and PORT_OUT (its folder)
ifdef PORT_OUT
PORT_RUN_NAMES := $(shell sed -n 's/^+test=//p' $(PORT_COMPARE_RUNS))

port-dumps: $(foreach run,$(PORT_RUN_NAMES),$(PORT_OUT)/$(run)_ports.vcd)

$(PORT_OUT)/power_trace.sv:
	@mkdir -p $(@D)
	@python3 scripts/power_ratios.py top --bench $(BENCH_TOP) --top power_trace --output $@

$(PORT_OUT)/%_ports.vcd: $(PORT_OUT)/power_trace.sv
	@$(CHECK_SIM) --top power_trace --cache $(PORT_OUT)/cache_$* +period_ns=$(PORT_COMPARE_PERIOD) +test=$* \
	    +dump_from_ns=0 +dump_to_ns=$(PORT_DUMP_END_NS) +dump_file=$(PORT_OUT)/$*.vcd \
	    $(BENCH_SOURCES) $< > $(PORT_OUT)/$*.log 2>&1; \
	echo $$? > $(PORT_OUT)/$*.exit; \
	rm -rf $(PORT_OUT)/cache_$*
	@test -s $(PORT_OUT)/$*.vcd
	@python3 scripts/vcd_ports.py --vcd $(PORT_OUT)/$*.vcd --rtl $(BENCH_ROOT)/rtl/$(DESIGN).sv --module $(DESIGN) \
	    --scope power_trace.u_bench.dut --output $@ > $(PORT_OUT)/$*_ports.log \
	    || { cat $(PORT_OUT)/$*_ports.log; rm -f $@ $(PORT_OUT)/$*.vcd; exit 1; }
	@rm -f $(PORT_OUT)/$*.vcd
endif
