#==============================================================================
# reset_traffic.mk : stream transfers under rst_n, before and after the mend
#==============================================================================

# The xcheck run, which ends with the resets in full-rate traffic, goes on
# each release's own copy and on the same copy with the mend of
# s_axis_tready and m_axis_tvalid taken out again, at the release's bench
# period. It must pass on the first. On the second it must fail, and its
# first failure must be a beat and a record taken together at the first
# edge under the core reset.
RESET_TRAFFIC_DIR      := build/reset_traffic
RESET_TRAFFIC_UNMENDED := tests/cases/reset_traffic/unmended.patch
RESET_TRAFFIC_RELEASES := 1_3:0.6666 1_4:0.7407
RESET_TRAFFIC_LOG      := tb/logs/test=xcheck.log
RESET_TRAFFIC_SAYS     := BENCH FAIL s_axis beat and m_axis record taken under the core reset, edge 1 after

.PHONY: reset-traffic-fault

reset-traffic-fault: $(R13_SRC)/applied $(R14_SRC)/applied $(RESET_TRAFFIC_UNMENDED)
	@status=0; \
	for release in $(RESET_TRAFFIC_RELEASES); do \
	    name=$${release%%:*}; period=$${release#*:}; \
	    for side in mended unmended; do \
	        folder=$(RESET_TRAFFIC_DIR)/$$name/$$side; \
	        rm -rf $$folder; mkdir -p $$folder; \
	        cp -r build/$(DESIGN)_$$name/src $$folder/src; \
	        if [ $$side = unmended ]; then \
	            patch -p1 -s -d $$folder/src < $(RESET_TRAFFIC_UNMENDED) || exit 1; \
	        fi; \
	        echo '+test=xcheck' > $$folder/runs.txt; \
	        $(MAKE) --no-print-directory bench BENCH_ROOT=$$folder/src BENCH_DIR=$$folder/tb \
	            BENCH_RUNS=$$folder/runs.txt BENCH_PERIOD=$$period > $$folder/bench.txt 2>&1; \
	        verdict=$$?; \
	        echo "release $$name, $$side:"; grep '^test=' $$folder/bench.txt || tail -20 $$folder/bench.txt; \
	        log=$$folder/$(RESET_TRAFFIC_LOG); \
	        if [ $$side = mended ]; then \
	            [ $$verdict -eq 0 ] || status=1; \
	        else \
	            grep -m1 '^BENCH FAIL' $$log; \
	            if [ $$verdict -eq 0 ] || ! grep -q "^$(RESET_TRAFFIC_SAYS)" $$log; then status=1; fi; \
	        fi; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "reset-traffic-fault: the run passes with the mend and catches both transfers without it"; \
	else \
	    echo "reset-traffic-fault: FAIL"; \
	fi; \
	exit $$status
