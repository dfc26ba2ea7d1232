# top-level testbench runs, and the separate alignment run

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 2
BENCH_RTL ?= $(wildcard rtl/common/carnarvon_pkg.sv) \
	$(filter-out rtl/common/carnarvon_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS = $(wildcard model/macros/*.sv) $(wildcard model/cells/*.sv)
BENCH_FILES = model/carnarvon_model_pkg.sv tb/carnarvon_bench_pkg.sv tb/dimm_phy_model.sv \
	tb/emulator_agent.sv tb/carnarvon_tb.sv

# Probes bound into the RTL's hierarchy. They stay out of the sign-off bench, which runs on netlists
# too and must not reach inside the design.
PROBE_FILES = tb/probes/hit_latency_check.sv tb/probes/carnarvon_probe_bind.sv

# one line per run, as the sign-off configuration lists them
BENCH_RUNS = \
	+test=workload \
	+test=random+seed=1 \
	+test=random+seed=2+dbi \
	+test=resets \
	+test=core_reset \
	+test=latency \
	+test=hazards \
	+test=storm \
	+test=cases \
	+test=write_batch

VERILATOR_BENCH = verilator --binary --timing -j $(BENCH_THREADS) \
	--timescale 1ns/1ps -Wno-fatal

.PHONY: sim align

$(BENCH_DIR)/obj/Vcarnarvon_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(PROBE_FILES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --top-module carnarvon_tb --Mdir $(BENCH_DIR)/obj \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(PROBE_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; false)

sim: $(BENCH_DIR)/obj/Vcarnarvon_tb
	@passed=0; failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | sed 's/+/ +/g'); \
		name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
		log=$(BENCH_DIR)/$$(echo $$name | tr '=,' '__').log; \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/Vcarnarvon_tb $$args +period_ns=1.25 > $$log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(sed -n '/^- .*: Verilog \$$finish/q;/^- S i m u l a t i o n/q;p' $$log \
			| grep -v '^FIGURE ' | sed '/^\s*$$/d' | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		seconds=$$(echo "$$end - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		printf '%-28s %s %5.1f s  %s\n' "$$name" $$verdict $$seconds \
			"$$(grep -h '^FIGURE \(fill\|hit\)' $$log | sed 's/^FIGURE //' | paste -sd ' ')"; \
	done; \
	printf 'all runs %.1f s\n' $$total; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# alignment run: free random rck phase on every lane, fills checked at the data macros' pins, each
# seed at the trained read latency and at two steps above it, the larger one the longest that a
# stream allows on the earliest lane
ALIGN_FILES = tb/align/data_macro_probe.sv tb/align/return_probe.sv tb/align/fill_alignment_check.sv \
	tb/align/arrival_probe.sv tb/align/carnarvon_align_bind.sv
ALIGN_SEEDS = 1 2 3
ALIGN_LATENCY_STEPS = 0 3 7

$(BENCH_DIR)/align/obj/Vcarnarvon_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(PROBE_FILES) $(ALIGN_FILES)
	mkdir -p $(BENCH_DIR)/align
	$(VERILATOR_BENCH) --top-module carnarvon_tb --Mdir $(BENCH_DIR)/align/obj \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(PROBE_FILES) $(ALIGN_FILES) > $(BENCH_DIR)/align/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/align/build.log; false)

align: $(BENCH_DIR)/align/obj/Vcarnarvon_tb
	@passed=0; failed=0; grid=""; \
	for seed in $(ALIGN_SEEDS); do \
		for step in $(ALIGN_LATENCY_STEPS); do \
			log=$(BENCH_DIR)/align/seed_$${seed}_step_$$step.log; \
			$(BENCH_DIR)/align/obj/Vcarnarvon_tb +test=align +seed=$$seed +latency_step=$$step +period_ns=1.25 \
				> $$log 2>&1; \
			if grep -q "^ALIGN PASS" $$log && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
				passed=$$((passed + 1)); verdict=pass; \
			else \
				failed=$$((failed + 1)); verdict=FAIL; \
			fi; \
			latency=$$(sed -n 's/.*align: read latency \([0-9]*\) for the streams.*/\1/p' $$log); \
			fills=$$(sed -n 's/^align: \([0-9]*\) fills.*/\1/p' $$log); \
			spread=$$(sed -n 's/^align: arrival spread \([0-9.]*\) cycles.*(\([0-9]*\) cycles)$$/\1 (\2)/p' $$log); \
			echo "align seed $$seed, read latency $${latency:-?}: $$verdict"; \
			grep -h "^align:\|^BENCH ERROR" $$log; \
			grep -h "^FIGURE hit" $$log; \
			grid="$$grid$$(printf '%-6s %-9s %-7s %-12s %s' $$seed "$${latency:--}" "$${fills:--}" "$${spread:--}" $$verdict)\n"; \
		done; \
	done; \
	printf '%-6s %-9s %-7s %-12s %s\n' seed latency fills spread verdict; \
	printf "$$grid"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
