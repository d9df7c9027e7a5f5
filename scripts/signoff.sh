#!/usr/bin/env bash
# Full build and sign-off

set -u
cd "$(dirname "$0")/.."

make_args=("$@")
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
    return 1
  fi
}

# Build to GDS and write the hand-off views
# Nothing after this can run on a layout that was not built.
if ! make --no-print-directory "${make_args[@]}" gds handoff; then
  echo "=== build: FAILED, so sign-off and the layout checks did not run"
  exit 1
fi

# Sign-off in both modes at both corners
run_step signoff signoff run signoff/dpd.toml --record

# Project checks on the routed block
run_step clocks make --no-print-directory "${make_args[@]}" check-clocks
run_step lanes make --no-print-directory "${make_args[@]}" check-lanes
run_step slvt make --no-print-directory "${make_args[@]}" check-slvt
run_step utilization make --no-print-directory "${make_args[@]}" check-utilization
run_step floorplan make --no-print-directory "${make_args[@]}" check-floorplan \
  PLACED_ODB=build/flow/results/asap7/dpd/base/6_final.odb FLOORPLAN_ARGS=--leaf-order
run_step scan make --no-print-directory "${make_args[@]}" scan-sim
run_step hold-report make --no-print-directory "${make_args[@]}" report-hold
run_step hold-paths make --no-print-directory "${make_args[@]}" report-hold-paths

# Hand-off views read back as the chip reads them
# The constraints are compared with sign-off's figures, so this comes after sign-off.
run_step handoff-sdc make --no-print-directory "${make_args[@]}" check-handoff-sdc
run_step handoff-views make --no-print-directory "${make_args[@]}" check-handoff-views

# Project checks on the RTL
run_step fourstate make --no-print-directory check-fourstate
run_step latency bash tests/datapath/run.sh
run_step coverage make --no-print-directory coverage

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "signoff steps: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
