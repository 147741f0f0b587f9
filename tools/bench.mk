BENCH_TOP := bms_top_tb
BENCH_RUNS := workload reset_core reset_div2 reset_div4 estimates saturation capture_errors commands \
              backpressure config_latch div_sync error_summary noise_sweep
BENCH_PERIOD_NS := 0.8138
BENCH_DIR := build/bench
BENCH_JOBS := 4
BENCH_SOURCES := rtl/bms_pkg.sv $(filter-out rtl/bms_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 $(sort $(wildcard tb/models/*.sv)) tb/bms_top_tb.sv
BENCH_CASES := $(wildcard tests/cases/*.hex)

.PHONY: bench-verilator bench-sim

# VERILATOR
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -Wno-fatal --top-module $(BENCH_TOP) -j $(BENCH_JOBS) \
	  --Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/verilator.log; exit 1)

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP) $(BENCH_CASES)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator_$$run.log; start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    printf "%-16s pass %6.1f s\n" $$run $$seconds; \
	  else printf "%-16s FAIL %6.1f s  (%s)\n" $$run $$seconds $$log; failed=1; fi; \
	done; exit $$failed

# POPPY
$(BENCH_DIR)/poppy/sources.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/poppy
	printf "%s\n" $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_DIR)/poppy/sources.f $(BENCH_CASES)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/poppy_$$run.log; start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/poppy/sources.f --top $(BENCH_TOP) --cache $(BENCH_DIR)/poppy/cache \
	    --build-threads $(BENCH_JOBS) --threads $(BENCH_JOBS) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    printf "%-16s pass %6.1f s\n" $$run $$seconds; \
	  else printf "%-16s FAIL %6.1f s  (%s)\n" $$run $$seconds $$log; failed=1; fi; \
	done; exit $$failed
