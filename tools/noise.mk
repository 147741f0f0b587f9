NOISE_DIR ?= build/noise
NOISE_SIZES := 12 24
NOISE_JOBS := 4
NOISE_PERIOD_NS := 0.8138
NOISE_PACKAGE := rtl/bms_pkg.sv
NOISE_CASES := $(addprefix tests/cases/noise_sweep.,params.hex beats.hex records.hex)

# Files named here stand in for the RTL files of the same name, for a run on a changed copy.
NOISE_REPLACE ?=
NOISE_SOURCES := $(filter-out $(NOISE_PACKAGE) $(addprefix rtl/,$(notdir $(NOISE_REPLACE))),\
                   $(sort $(wildcard rtl/*.sv))) $(NOISE_REPLACE) \
                 $(sort $(wildcard tb/models/*.sv)) tb/bms_top_tb.sv

.PHONY: noise-sweep noise-force
.DELETE_ON_ERROR:
.SECONDARY: $(foreach size,$(NOISE_SIZES),$(NOISE_DIR)/h$(size)/bms_pkg.sv)
noise-force: ;

# PACKAGE AND SOURCES PER SIZE
$(NOISE_DIR)/h%/bms_pkg.sv: $(NOISE_PACKAGE)
	mkdir -p $(@D)
	{ echo "// Made by tools/noise.mk from $(NOISE_PACKAGE) with HYPOTHESES set to $*."; \
	  sed -E 's/^( *localparam int HYPOTHESES = )[0-9]+;/\1$*;/' $(NOISE_PACKAGE); } > $@
	grep -q "^ *localparam int HYPOTHESES = $*;" $@ || { echo "HYPOTHESES not found in $(NOISE_PACKAGE)"; rm $@; false; }

# The list is written on every call, since NOISE_REPLACE can change between calls.
$(NOISE_DIR)/h%/sources.f: $(NOISE_DIR)/h%/bms_pkg.sv $(NOISE_SOURCES) noise-force
	printf "%s\n" $< $(NOISE_SOURCES) > $@

# POPPY
noise-sweep: $(foreach size,$(NOISE_SIZES),$(NOISE_DIR)/h$(size)/sources.f) $(NOISE_CASES)
	@failed=0; for size in $(NOISE_SIZES); do \
	  dir=$(NOISE_DIR)/h$$size; log=$$dir/noise_sweep.log; start=$$(date +%s.%N); \
	  poppy sim -f $$dir/sources.f --top bms_top_tb --cache $$dir/cache --build-threads $(NOISE_JOBS) \
	    --threads $(NOISE_JOBS) +test=noise_sweep +period_ns=$(NOISE_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log \
	     && grep -q "^note: noise_sweep at H = $$size " $$log; then \
	    printf "noise_sweep H = %-3s pass %6.1f s\n" $$size $$seconds; \
	  else printf "noise_sweep H = %-3s FAIL %6.1f s  (%s)\n" $$size $$seconds $$log; failed=1; fi; \
	done; exit $$failed
