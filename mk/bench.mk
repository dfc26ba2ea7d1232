# top-level testbench runs, and the separate alignment run

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 2
BENCH_RTL ?= $(wildcard rtl/common/carnarvon_pkg.sv) \
	$(filter-out rtl/common/carnarvon_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS = $(wildcard model/macros/*.sv) $(wildcard model/cells/*.sv)
BENCH_FILES = model/carnarvon_model_pkg.sv tb/carnarvon_bench_pkg.sv tb/dimm_phy_model.sv \
	tb/emulator_agent.sv tb/carnarvon_tb.sv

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
	+test=cases

VERILATOR_BENCH = verilator --binary --timing -j $(BENCH_THREADS) \
	--timescale 1ns/1ps -Wno-fatal

.PHONY: sim align

$(BENCH_DIR)/obj/Vcarnarvon_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --top-module carnarvon_tb --Mdir $(BENCH_DIR)/obj \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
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
		printf '%-28s %s %5.1f s  %s\n' "$$name" $$verdict $$seconds "$$(grep -h '^FIGURE fill' $$log)"; \
	done; \
	printf 'all runs %.1f s\n' $$total; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# alignment run: free random rck phase on every lane, fills checked at the data macros' pins
ALIGN_FILES = tb/align/data_macro_probe.sv tb/align/return_probe.sv tb/align/fill_alignment_check.sv \
	tb/align/carnarvon_align_bind.sv
ALIGN_SEEDS = 1 2 3

$(BENCH_DIR)/align/obj/Vcarnarvon_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(ALIGN_FILES)
	mkdir -p $(BENCH_DIR)/align
	$(VERILATOR_BENCH) --top-module carnarvon_tb --Mdir $(BENCH_DIR)/align/obj \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(ALIGN_FILES) > $(BENCH_DIR)/align/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/align/build.log; false)

align: $(BENCH_DIR)/align/obj/Vcarnarvon_tb
	@passed=0; failed=0; \
	for seed in $(ALIGN_SEEDS); do \
		log=$(BENCH_DIR)/align/seed_$$seed.log; \
		$(BENCH_DIR)/align/obj/Vcarnarvon_tb +test=align +seed=$$seed +period_ns=1.25 > $$log 2>&1; \
		if grep -q "^ALIGN PASS" $$log && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		echo "align seed $$seed $$verdict"; grep -h "^align:" $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
