#!/bin/bash
# Runs every CI step, prints each verdict, and ends with the pass and fail counts.
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "$name" >> build/ci/started.list
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
  grep -h "^SIGNOFF \|^FIGURE \|^figures:\| passed\|survivor" "$log" | tail -n 8 | sed 's/^/    /'
}

# SOURCES AND QUICK CHECKS
# The bench and the noise sweep run in the patched copy of the sources.
quick_checks() {
  step model python3 -m pytest -q tests/test_model.py
  step sources make sources vectors
  step patched_model sh -c 'cd build/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py'
  step bench_four_state make -C build/src -f "$PWD/tools/bench.mk" bench-sim BENCH_DIR="$PWD/build/bench"
  step reset_four_state make -f tools/checks.mk check-four-state FOUR_STATE_RTL=build/src/rtl
  step noise_sweep make -C build/src -f "$PWD/tools/noise.mk" noise-sweep NOISE_DIR="$PWD/build/noise"
  step lock signoff lock
  step scripts python3 -m pytest -q -p no:cacheprovider tests/test_eco_variants.py tests/test_derivative_package.py
  step eco_variants make eco-variants
  step h16_sources make h16-sources h16-vectors
  step h16_four_state make -f tools/checks.mk check-four-state FOUR_STATE_RTL=build/h16/src/rtl CHECK_DIR=build/h16/checks
}

# SIGN-OFF, FUNCTION OF BOTH BUILDS
release_group() {
  step top_function signoff run signoff/bms_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_top_function
  step lane_function signoff run signoff/bms_lane.toml --only lock,design,bench -j 4 --out build/ci/signoff_lane_function
  step h16_lane_function signoff run signoff/bms_lane_h16.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_h16_lane_function
}
h16_group() {
  step h16_function signoff run signoff/bms_top_h16.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_h16_function
}

# FLOW THROUGH PLACEMENT OF BOTH BUILDS, EQUIVALENCE, SCAN SHIFT, CONSTRAINTS BEFORE ROUTING
flow_group() {
  step lane_flow make ci-flow
  step placement make lane-place top-place
  step top_equivalence make top-equivalence TOP_EQUIVALENCE_STAGE=place
  step scan_shift make -f tools/checks.mk check-scan-shift
  step lane_early signoff run signoff/bms_lane.toml --early build/bms_lane/place/bms_lane.def -j 8 --out build/ci/signoff_lane_early
  step top_early signoff run signoff/bms_top.toml --early build/bms_top/place/bms_top.def -j 8 --out build/ci/signoff_top_early
  step h16_placement make h16-lane-place h16-top-place
  step h16_lane_early signoff run signoff/bms_lane_h16.toml --early build/h16/bms_lane/place/bms_lane.def -j 8 --out build/ci/signoff_h16_lane_early
  step h16_top_early signoff run signoff/bms_top_h16.toml --early build/h16/bms_top/place/bms_top.def -j 8 --out build/ci/signoff_h16_top_early
}

# The groups share no build folder, so they run side by side, and each
# prints its verdicts to a file of its own.
quick_checks | tee build/ci/quick.out
groups="release_group h16_group flow_group"
pids=""
for group in $groups; do
  $group > build/ci/$group.out 2>&1 &
  pids="$pids $!"
done
group_failures=0
for pid in $pids; do
  wait $pid || group_failures=$((group_failures + 1))
done
outputs="build/ci/quick.out"
for group in $groups; do
  cat build/ci/$group.out
  outputs="$outputs build/ci/$group.out"
done

started=$(wc -l < build/ci/started.list)
passed=$(cat $outputs | grep -c "^PASS [a-z0-9_]* (")
failed=$(cat $outputs | grep -c "^FAIL [a-z0-9_]* (")
echo "$passed passed, $failed failed, $started started"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$started" ] && [ "$passed" -eq 24 ] && [ "$group_failures" -eq 0 ]
