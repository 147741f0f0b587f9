#!/bin/bash
# Builds both levels of both builds to GDS from the patched sources, runs the sign-off command on
# each of the four levels in turn, then the hand-offs and the project's own checks, and fails at
# the end if any part failed.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
# After a change that moves the main figures, SIGNOFF_RECORD=1 has each level's run write its own
# figures to runs/signoff.csv, to be committed.
record=${SIGNOFF_RECORD:+--record}
log_dir=build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $log"
  fi
  grep -h "^SIGNOFF \|^\(PASS\|FAIL\|OPEN\)  \|FAIL\|figures, \|wns" "$log" | grep -v "^PASS  " | tail -n 30 | sed 's/^/    /'
}

# LAYOUT
# The release at 12 hypotheses per pass, then the derivative at 16.
step layout make lane-final top-final
step h16_layout make h16-lane-final h16-top-final

# SIGN-OFF COMMAND, ONE LEVEL AT A TIME
step signoff_lane signoff run signoff/bms_lane.toml -j "$jobs" $record
step signoff_top signoff run signoff/bms_top.toml -j "$jobs" $record
step signoff_lane_h16 signoff run signoff/bms_lane_h16.toml -j "$jobs" $record
step signoff_top_h16 signoff run signoff/bms_top_h16.toml -j "$jobs" $record

# OWN TIMING
step clock_report make -k clock-report
step flat_timing make -k -j2 flat-timing
step h16_clock_report make -k h16-clock-report
step h16_flat_timing make -k -j2 h16-flat-timing

# HAND-OFF
# Each build's constraints are timed afresh and compared with its top's sign-off and flat timing.
step handoff make -j3 handoff
step h16_handoff make -j3 h16-handoff

# OWN CHECKS
step vectors make vectors
step four_state make -f tools/checks.mk check-four-state FOUR_STATE_RTL=build/src/rtl
step equivalence make lane-equivalence top-equivalence LANE_EQUIVALENCE_STAGE=final
step targets make targets
step floorplan make lane-place top-place
step scan_shift make -f tools/checks.mk check-scan-shift \
  SCAN_LANE_NETLIST=build/bms_lane/final/bms_lane.v SCAN_TOP_NETLIST=build/bms_top/final/bms_top.v
step cell_account make cell-account
step pictures make pictures

# OWN CHECKS OF THE DERIVATIVE
step h16_vectors make h16-vectors
step h16_four_state make -f tools/checks.mk check-four-state FOUR_STATE_RTL=build/h16/src/rtl CHECK_DIR=build/h16/checks
step h16_equivalence make h16-lane-equivalence h16-top-equivalence LANE_EQUIVALENCE_STAGE=final
step h16_targets make h16-targets
step h16_floorplan make h16-lane-place h16-top-place
step h16_scan_shift make -f tools/checks.mk check-scan-shift BUILD=build/h16 \
  SCAN_LANE_NETLIST=build/h16/bms_lane/final/bms_lane.v SCAN_TOP_NETLIST=build/h16/bms_top/final/bms_top.v
step h16_cell_account make h16-cell-account

echo "wall time $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
