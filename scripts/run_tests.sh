#!/usr/bin/env bash
# Project test sequence

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

# Run one step and count it
run_step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

run_step model make --no-print-directory model-test
run_step units make --no-print-directory unit-test
run_step signoff-function make --no-print-directory bench-signoff
run_step fourstate make --no-print-directory check-fourstate
run_step flow make --no-print-directory ci-flow
run_step floorplan-check make --no-print-directory check-floorplan
run_step utilization make --no-print-directory check-utilization
run_step early make --no-print-directory early

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "tests: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
