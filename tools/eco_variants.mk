# ECO VARIANTS
# Each variant of the patched RTL runs bench-sim of bench.mk in its own copy of the patched sources.
ECO_VARIANT_RUNS ?= error_summary
ECO_VARIANT_DIR ?= $(BUILD)/eco_variants

.PHONY: eco-variants
eco-variants: $(RELEASE_SRC)/applied
	ECO_VARIANT_BENCH="$(MAKE) -s --no-print-directory -f $(abspath tools/bench.mk) bench-sim" \
	ECO_VARIANT_LOG="build/bench/poppy_{run}.log" \
	  $(PYTHON_EXE) scripts/eco_variants.py --source $(RELEASE_SRC) --variants tests/cases/eco_variants \
	  --work $(ECO_VARIANT_DIR) --runs "$(ECO_VARIANT_RUNS)" --report $(ECO_VARIANT_DIR)/report.txt
