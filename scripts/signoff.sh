#!/bin/bash
# Builds both levels to GDS and their hand-off, runs the sign-off command on each level in turn and
# then the project's own checks, and fails at the end if any part failed.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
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

# LAYOUT AND HAND-OFF
step layout make lane-final top-final
step handoff make handoff

# SIGN-OFF COMMAND, ONE LEVEL AT A TIME
step signoff_lane signoff run signoff/bms_lane.toml -j "$jobs"
step signoff_top signoff run signoff/bms_top.toml -j "$jobs"

# OWN CHECKS
step clock_report make -k clock-report
step flat_timing make -k -j2 flat-timing
step targets make targets
step floorplan make lane-place top-place
step scan_shift make -f tools/checks.mk check-scan-shift \
  SCAN_LANE_NETLIST=build/bms_lane/final/bms_lane.v SCAN_TOP_NETLIST=build/bms_top/final/bms_top.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
