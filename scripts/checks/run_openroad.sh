#!/usr/bin/env bash
# Run one check inside openroad

set -u

name=$1
shift
time_limit=${CHECK_TIMEOUT:-1800}

# Check the tool
if ! command -v openroad >/dev/null; then
  echo "$name: openroad not found"
  echo "$name: FAIL"
  exit 1
fi

# Run the check and keep its last line
# A crash or a time-out ends without the check's own verdict, so the verdict
# is printed here instead.
output=$(mktemp)
trap 'rm -f "$output"' EXIT
timeout "$time_limit" openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-4}" "$@" 2>&1 | tee "$output"
code=${PIPESTATUS[0]}
last=$(grep "^$name: " "$output" | tail -n 1)
if [ "$code" -eq 124 ]; then
  echo "$name: timed out after $time_limit s"
  echo "$name: FAIL"
  exit 1
elif [ "$code" -ne 0 ]; then
  [ "$last" = "$name: FAIL" ] || { echo "$name: openroad exited with $code"; echo "$name: FAIL"; }
  exit 1
elif [ "$last" != "$name: PASS" ]; then
  echo "$name: no verdict from the check"
  echo "$name: FAIL"
  exit 1
fi
