# read hits racing a prefetch's fills, each counted from the first load of the request register

HIT_LATENCY_DIR ?= build/hit_latency
HIT_LATENCY_THREADS ?= 2
HIT_LATENCY_CASE ?= tests/cases/hit_latency/hits_behind_prefetch_fills.txt
HIT_LATENCY_LIMIT ?= 7

# the agent's trace gives times in ps
HIT_LATENCY_EMU_PERIOD_PS = 4000

$(HIT_LATENCY_DIR)/obj/Vcarnarvon_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(PROBE_FILES)
	mkdir -p $(HIT_LATENCY_DIR)
	verilator --binary --timing -j $(HIT_LATENCY_THREADS) --timescale 1ns/1ps -Wno-fatal \
		--top-module carnarvon_tb --Mdir $(HIT_LATENCY_DIR)/obj \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(PROBE_FILES) > $(HIT_LATENCY_DIR)/build.log 2>&1 \
		|| (tail -40 $(HIT_LATENCY_DIR)/build.log; false)

# The agent's trace gives the time at which each request was accepted on the link, and the probe's
# the two counts of each hit. A read's spacing is taken from the last prefetch accepted before it.
# A waiting hit is admitted within L + 3 cycles, so none may take longer than LIMIT + L + 3.
.PHONY: hit-latency
hit-latency: $(HIT_LATENCY_DIR)/obj/Vcarnarvon_tb
	@log=$(HIT_LATENCY_DIR)/hit_latency.log; \
	table=$(HIT_LATENCY_DIR)/hit_latency_spacing.txt; \
	limit='$(HIT_LATENCY_LIMIT)'; \
	case_file='$(HIT_LATENCY_CASE)'; \
	if ! [[ "$$limit" =~ ^[0-9]+$$ ]]; then \
		echo "HIT LATENCY FAIL: HIT_LATENCY_LIMIT '$$limit' is not a number of cycles"; \
		exit 1; \
	fi; \
	if [ ! -r "$$case_file" ]; then \
		echo "HIT LATENCY FAIL: $$case_file cannot be read"; \
		exit 1; \
	fi; \
	latency=$$(sed -n 's/^latency[[:space:]]\+\([0-9]\+\).*/\1/p' "$$case_file" | head -n 1); \
	if [ -z "$$latency" ]; then \
		echo "HIT LATENCY FAIL: $$case_file programs no read latency"; \
		exit 1; \
	fi; \
	reads=$$(grep -c '^send[[:space:]]\+[0-9]\+[[:space:]]\+read[[:space:]]' "$$case_file"); \
	start=$$(date +%s.%N); \
	$(HIT_LATENCY_DIR)/obj/Vcarnarvon_tb +test=cases +case=$$case_file +trace +hit_trace +period_ns=1.25 \
		> $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	awk -v period=$(HIT_LATENCY_EMU_PERIOD_PS) -v limit=$$limit ' \
		function stamp(text) { gsub(/[^0-9.]/, "", text); return text + 0 } \
		/ sent txn [0-9]+ opcode 2 / { prefetch = stamp($$1); seen = 1 } \
		/ sent txn [0-9]+ opcode 0 / { if (seen) spacing[$$4] = int((stamp($$1) - prefetch) / period + 0.5) } \
		/ hit: transaction / { \
			txn = $$5; sub(/,/, "", txn); \
			if (!(txn in spacing)) next; \
			s = spacing[txn]; delete spacing[txn]; \
			count[s]++; \
			if ($$6 > load[s]) load[s] = $$6; \
			if ($$6 > limit) over[s]++; \
			if ($$11 > admission[s]) admission[s] = $$11; \
		} \
		END { for (s in count) printf "%d %d %d %d %d\n", s, count[s], load[s], admission[s], over[s] } \
	' $$log | sort -n > $$table; \
	racing=$$(awk '{ total += $$2 } END { print total + 0 }' $$table); \
	racing_over=$$(awk '{ total += $$5 } END { print total + 0 }' $$table); \
	load_worst=$$(sed -n 's/^FIGURE hit_latency_from_load_cycles //p' $$log); \
	admission_worst=$$(sed -n 's/^FIGURE hit_latency_cycles //p' $$log); \
	hits=$$(sed -n 's/^FIGURE hits_measured //p' $$log); \
	bound=$$((limit + latency + 3)); \
	printf '%-9s %-5s %-16s %-15s %s\n' spacing hits "from first load" "from admission" "over limit"; \
	awk '{ printf "%-9s %-5s %-16s %-15s %s\n", $$1, $$2, $$3, $$4, $$5 + 0 }' $$table; \
	worst_at=$$(awk -v worst="$$load_worst" '$$3 == worst { printf "%s%s", sep, $$1; sep = ", " }' $$table); \
	echo "read latency L $$latency, bound $$limit + L + 3 = $$bound cycles, $$reads reads in $$case_file"; \
	echo "hits measured $${hits:-none}, $$racing behind a prefetch, $$racing_over of them over $$limit cycles from first load"; \
	echo "worst hit latency from first load $${load_worst:-?} cycles (spacing $${worst_at:-?} ck_emu cycles)"; \
	echo "worst hit latency from admission $${admission_worst:-?} cycles"; \
	printf 'run %.1f s, log %s\n' $$seconds $$log; \
	verdict=PASS; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
		echo "the bench did not pass (status $$status):"; \
		grep -h '^BENCH ERROR\|%Error\|%Fatal' $$log | head -n 10; \
		verdict=FAIL; \
	fi; \
	if ! grep -q "$$case_file: [0-9]* statements" $$log; then \
		echo "$$case_file was not replayed"; \
		verdict=FAIL; \
	fi; \
	if grep -q "is below the PHY's shortest" $$log; then \
		echo "the run did not use read latency $$latency"; \
		verdict=FAIL; \
	fi; \
	if [ -z "$$load_worst" ] || [ -z "$$admission_worst" ] || [ $$racing -lt $$reads ] || [ $$reads -eq 0 ]; then \
		echo "$$racing of $$reads reads were measured behind a prefetch"; \
		verdict=FAIL; \
	else \
		if [ $$load_worst -gt $$limit ]; then \
			echo "worst from first load $$load_worst is over the limit of $$limit"; \
			verdict=FAIL; \
		fi; \
		if [ $$load_worst -gt $$bound ]; then \
			echo "worst from first load $$load_worst is over $$limit + L + 3 = $$bound"; \
			verdict=FAIL; \
		fi; \
		if [ $$admission_worst -gt $$limit ]; then \
			echo "worst from admission $$admission_worst is over the limit of $$limit"; \
			verdict=FAIL; \
		fi; \
	fi; \
	echo "HIT LATENCY $$verdict"; \
	[ $$verdict = PASS ]
