#!/usr/bin/env bash
# =============================================================================
# ci.sh : landing checks, counted
# =============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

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
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Sign-off verdict lines
# --only and --early end in SIGNOFF PARTIAL at best; anything else fails the step.
signoff_partial() {
  local log
  log=$(mktemp)
  signoff run "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF PARTIAL" && [ "$status" -eq 0 ]
}

# Lock and generated files
step lock signoff lock
step cases python3 model/make_cases.py --check tests/cases
step docs make docs

# Function, both levels
step function_top signoff_partial signoff/xcorr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step long_run make long-run
step bist_stuck_rtl make bist-stuck-rtl
step function_engine signoff_partial signoff/xcorr_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_engine

# Flow through global placement of the engine
step flow_engine make ci-flow
step floorplan_check_fault make check-floorplan-fault
step flat_check_fault make check-flat-fault
step gds_check_fault make check-gds-fault
step early_engine signoff_partial signoff/xcorr_engine.toml --early build/xcorr_engine/3_place.odb --out build/ci/early_engine

# Top placed on the engine's abstract
step flow_top make place-xcorr_top check-floorplan-xcorr_top ABSTRACT_FROM=3_place
step early_top signoff_partial signoff/xcorr_top.toml --early build/xcorr_top/3_place.odb --out build/ci/early_top

# Scan enables and chain entries behind the mode exceptions
step scan_select make check-scan-select SCAN_SELECT_FROM=3_place ABSTRACT_FROM=3_place
step scan_select_fault make check-scan-select-fault ABSTRACT_FROM=3_place

# Summary
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
