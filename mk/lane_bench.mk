# lane testbench, one run per test and rck phase

LANE_BENCH_DIR ?= build/lane_bench
LANE_BENCH_THREADS ?= 2
LANE_BENCH_TIMEOUT ?= 60

# RTL tree of the runs, so that another copy of it can be simulated with the same bench
LANE_BENCH_RTL_DIR ?= rtl
LANE_BENCH_RTL = $(LANE_BENCH_RTL_DIR)/common/carnarvon_pkg.sv $(LANE_BENCH_RTL_DIR)/common/clock_gate.sv \
	$(LANE_BENCH_RTL_DIR)/common/reset_sync.sv $(LANE_BENCH_RTL_DIR)/common/sync_cell.sv \
	$(wildcard $(LANE_BENCH_RTL_DIR)/lane/*.sv)
LANE_BENCH_FILES = model/cells/ICGx1_ASAP7_75t_R.sv tb/lane/lane_bench_pkg.sv tb/lane/lane_tb.sv

# rck rising edge after that of ck_core, in ps of the 1250 ps period. The bench drives core_rst_n
# and the other core inputs 100 ps after the ck_core edge.
LANE_BENCH_TESTS = write_crc reset_drop arrival
LANE_BENCH_PHASES = 1 3 98 102 312 625 938 1247 1249

.PHONY: lane-sim

$(LANE_BENCH_DIR)/obj/Vlane_tb: $(LANE_BENCH_RTL) $(LANE_BENCH_FILES)
	mkdir -p $(LANE_BENCH_DIR)
	verilator --binary --timing -j $(LANE_BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal \
		--top-module lane_tb --Mdir $(LANE_BENCH_DIR)/obj $(LANE_BENCH_RTL) $(LANE_BENCH_FILES) \
		> $(LANE_BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(LANE_BENCH_DIR)/build.log; echo "lane-sim FAIL: the bench does not build"; false)

lane-sim: $(LANE_BENCH_DIR)/obj/Vlane_tb
	@passed=0; failed=0; total=0; \
	for test in $(LANE_BENCH_TESTS); do \
		for phase in $(LANE_BENCH_PHASES); do \
			log=$(LANE_BENCH_DIR)/$${test}_$${phase}ps.log; \
			start=$$(date +%s.%N); \
			timeout $(LANE_BENCH_TIMEOUT) $(LANE_BENCH_DIR)/obj/Vlane_tb +test=$$test +phase_ps=$$phase \
				> $$log 2>&1; \
			status=$$?; \
			end=$$(date +%s.%N); \
			if [ $$status -eq 0 ] && grep -q '^LANE PASS$$' $$log && ! grep -q '^LANE FAIL\|%Error\|%Fatal' $$log; then \
				passed=$$((passed + 1)); verdict=pass; detail=""; \
			else \
				failed=$$((failed + 1)); verdict=FAIL; \
				detail="exit $$status, $$(grep -m 1 '^LANE ERROR\|%Error\|%Fatal' $$log | sed 's/^LANE ERROR [^:]*: //')"; \
			fi; \
			seconds=$$(echo "$$end - $$start" | bc); \
			total=$$(echo "$$total + $$seconds" | bc); \
			printf '%-10s %4s ps  %-4s %5.2f s  %s\n' $$test $$phase $$verdict $$seconds \
				"$$(grep -h '^RESULT ' $$log | sed 's/^RESULT //')"; \
			[ -z "$$detail" ] || echo "    $$detail"; \
		done; \
	done; \
	printf 'all runs %.1f s\n' $$total; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
