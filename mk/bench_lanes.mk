#==============================================================================
# bench_lanes.mk : release 1.4's bench at every legal lane count
#==============================================================================

# Release 1.1's patched copy with release 1.4's bench patch and LANES alone
# changed, cut from release 1.4's RTL patch as the six-lane comparison copy
# is, one folder for each lane count. Each copy also takes the mend of the
# stream ports under rst_n, as that copy does, since the bench's port check
# fails the resets run on release 1.1's RTL without it.
BENCH_LANES_DIR    := build/bench_lanes
BENCH_LANES        := 4 6 8 10
BENCH_LANES_RUNS   := resets capture_irq
BENCH_LANES_JOBS   ?= 3
BENCH_LANES_FAULT  := tests/cases/bench_lanes/early_access.patch
BENCH_FAULT_DIR    := build/bench_lanes_fault
BENCH_FAULT_LANES  := 4 6 10
BENCH_LANES_MEND   := tests/cases/reset_traffic/unmended.patch

.PHONY: bench-lanes bench-lanes-fault

lanes_copy = rm -rf $(1); \
	mkdir -p $(1); \
	cp -r $(ECO_SRC) $(1)/src; \
	python3 scripts/patch_files.py --patch eco/rtl_1_4.patch --only rtl/cpich_pkg.sv \
	    | sed "s/^+\(  localparam int LANES *= \)6;/+\1$(2);/" > $(1)/lanes.patch; \
	patch -p1 -s -d $(1)/src < $(1)/lanes.patch; \
	patch -R -p1 -s -d $(1)/src < $(BENCH_LANES_MEND); \
	patch -p1 -s -d $(1)/src < eco/tests_1_4.patch; \
	grep -q "localparam int LANES *= $(2);" $(1)/src/rtl/cpich_pkg.sv; \
	printf '+test=%s\n' $(BENCH_LANES_RUNS) > $(1)/runs.txt

# One copy's runs, their table in $(1)/bench.txt, and the status of make bench
lanes_bench = $(MAKE) --no-print-directory bench BENCH_ROOT=$(1)/src BENCH_RUNS=$(1)/runs.txt \
	    SIM_JOBS=$(BENCH_LANES_JOBS) > $(1)/bench.txt 2>&1

bench-lanes: $(ECO_SRC)/applied eco/rtl_1_4.patch eco/tests_1_4.patch $(BENCH_LANES_MEND)
	@status=0; \
	for lanes in $(BENCH_LANES); do \
	    folder=$(BENCH_LANES_DIR)/lanes_$$lanes; \
	    $(call lanes_copy,$$folder,$$lanes) || exit 1; \
	    $(call lanes_bench,$$folder) || status=1; \
	    echo "$$lanes lanes:"; grep '^test=' $$folder/bench.txt || { tail -20 $$folder/bench.txt; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-lanes: PASS at $(BENCH_LANES) lanes"; \
	else echo "bench-lanes: FAIL"; fi; \
	exit $$status

#------------------------------------------------------------------------------
# Fault
#------------------------------------------------------------------------------
# An access behind a cut results read is taken while that read still holds
# the memory. Each run must fail at each lane count.
bench-lanes-fault: $(ECO_SRC)/applied eco/rtl_1_4.patch eco/tests_1_4.patch $(BENCH_LANES_MEND) $(BENCH_LANES_FAULT)
	@caught=0; total=0; \
	for lanes in $(BENCH_FAULT_LANES); do \
	    folder=$(BENCH_FAULT_DIR)/lanes_$$lanes; \
	    $(call lanes_copy,$$folder,$$lanes) || exit 1; \
	    patch -p1 -s -d $$folder/src < $(BENCH_LANES_FAULT) || exit 1; \
	    $(call lanes_bench,$$folder); \
	    echo "$$lanes lanes, early access:"; grep '^test=' $$folder/bench.txt || tail -20 $$folder/bench.txt; \
	    for run in $(BENCH_LANES_RUNS); do \
	        total=$$((total + 1)); \
	        line=$$(grep -E "^test=$$run " $$folder/bench.txt); \
	        [ -n "$$line" ] && ! echo "$$line" | grep -qE 'exit 0  BENCH PASS$$' && caught=$$((caught + 1)); \
	    done; \
	done; \
	if [ $$caught -eq $$total ] && [ $$total -gt 0 ]; then \
	    echo "bench-lanes-fault: early access caught, $$caught of $$total runs fail"; \
	else \
	    echo "bench-lanes-fault: FAIL, $$((total - caught)) of $$total runs passed with the early access"; exit 1; \
	fi
