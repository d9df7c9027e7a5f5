#!/usr/bin/env bash
# Standalone constraints of one mode and corner

set -u
mode=$1
corner=$2
results=$3
handoff=$4
logs=$5
work=$6/${mode}_${corner}

# Read the typical corner with the slow parasitics
# The kit has one set of extraction rules, so the two files hold the same values.
spef=$handoff/dpd_${corner/typical/slow}.spef

# Write the timing view's constraints with the functional ones at the slow and fast corners
model=""
if [ "$mode" = func ] && [ "$corner" != typical ]; then
  model=$results/handoff_model_$corner.sdc
fi

mkdir -p "$work"
log=$logs/handoff_sdc_${mode}_${corner}.log
HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SOURCE_SDC=$PWD/constraints/dpd_$mode.sdc \
  HANDOFF_ODB=$results/6_final.odb HANDOFF_SPEF=$spef HANDOFF_SDC=$handoff/dpd_${mode}_$corner.sdc \
  HANDOFF_MODEL_SDC=$model HANDOFF_WORK=$work HANDOFF_PORTS=$6/ports_${mode}_${corner}.txt \
  openroad -no_init -no_splash -exit -threads 1 flow/handoff_sdc.tcl > "$log" 2>&1
code=$?
grep -E "^(handoff sdc:|Error)" "$log"
if [ "$code" -ne 0 ] || ! grep -q "^handoff sdc: done" "$log"; then
  echo "handoff sdc: $mode $corner failed with $code, see $log"
  exit 1
fi
