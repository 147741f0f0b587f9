#!/bin/bash
# Runs every CI step, prints each verdict, and ends with the pass and fail counts.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
  grep -h "^SIGNOFF \|^FIGURE \|^figures:\| passed\|survivor" "$log" | tail -n 8 | sed 's/^/    /'
}

# REFERENCE MODEL
step model python3 -m pytest -q tests/test_model.py

# TESTBENCH IN FOUR STATES, AND NO UNKNOWN CONTROL OUTPUT AFTER RESET
step bench_four_state make -f tools/bench.mk bench-sim
step reset_four_state make -f tools/checks.mk check-four-state

# NOISE-ONLY SWEEP AT 12 AND 24 HYPOTHESES
step noise_sweep make -f tools/noise.mk noise-sweep

# SIGN-OFF, FUNCTION
step lock signoff lock
step top_function signoff run signoff/bms_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top_function
step lane_function signoff run signoff/bms_lane.toml --only lock,design,bench -j 8 --out build/ci/signoff_lane_function

# REVISION 2 ECO: PATCHED SOURCES, THEIR MODEL AND BENCH
step eco_sources make eco-src
step eco_model sh -c 'cd build/eco/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py'
step eco_scripts python3 -m pytest -q -p no:cacheprovider tests/test_def_nets.py tests/test_eco_thin_hold.py \
  tests/test_eco_variants.py
step eco_variants make eco-variants
step eco_function signoff run signoff/bms_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_eco_function

# DERIVATIVE AT 16 HYPOTHESES: GENERATED PACKAGE, VECTORS, BENCH
step h16_package python3 -m pytest -q -p no:cacheprovider tests/test_derivative_package.py
step h16_sources make h16-sources h16-vectors
step h16_four_state make -f tools/checks.mk check-four-state FOUR_STATE_RTL=build/h16/src/rtl CHECK_DIR=build/h16/checks
step h16_function signoff run signoff/bms_top_h16.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_h16_function
step h16_lane_function signoff run signoff/bms_lane_h16.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_h16_lane_function

# FLOW THROUGH GLOBAL PLACEMENT, EQUIVALENCE
step lane_flow make ci-flow

# PLACEMENT OF BOTH LEVELS AND THEIR FLOORPLAN CHECKS, EQUIVALENCE OF THE PLACED TOP
step placement make lane-place top-place
step top_equivalence make top-equivalence TOP_EQUIVALENCE_STAGE=place

# SCAN SHIFT THROUGH EVERY CHAIN OF THE PLACED NETLISTS
step scan_shift make -f tools/checks.mk check-scan-shift

# SIGN-OFF, CONSTRAINTS BEFORE ROUTING
step lane_early signoff run signoff/bms_lane.toml --early build/bms_lane/place/bms_lane.def -j 8 --out build/ci/signoff_lane_early
step top_early signoff run signoff/bms_top.toml --early build/bms_top/place/bms_top.def -j 8 --out build/ci/signoff_top_early

# DERIVATIVE: PLACEMENT OF BOTH LEVELS, THEIR FLOORPLAN CHECKS, CONSTRAINTS BEFORE ROUTING
step h16_placement make h16-lane-place h16-top-place
step h16_lane_early signoff run signoff/bms_lane_h16.toml --early build/h16/bms_lane/place/bms_lane.def -j 8 --out build/ci/signoff_h16_lane_early
step h16_top_early signoff run signoff/bms_top_h16.toml --early build/h16/bms_top/place/bms_top.def -j 8 --out build/ci/signoff_h16_top_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
